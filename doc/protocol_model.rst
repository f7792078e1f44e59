=====================
ipcd protocol models
=====================

The dictionary version and release protocol is checked by two Murphi models
in ``model/murphi``.
``versions.m`` follows the messages among the framer, the walker, the slot
table, the scatter, the dictionary store, the sequencer and the query
engine, one message a step.
``pipeline.m`` follows the same units one ``clk_core`` cycle a step, with
their registers, the ``clk_quarter`` phase and only the stalls and bypasses
of the RTL.
``make -C model/murphi`` builds both with rumur, runs the correct protocol
and every broken variant, and fails unless the correct protocol passes and
each variant fails with its own message.
Outputs go to ``OUT`` (``../../build/model`` by default).

Message model
=============

The walker takes one header at a time: a record batch, a replacement of an
id (accepted or rejected by the walker), or a delta of an id.
A header whose binding must wait stays in the walker, so the stream cannot
go around it.
Binding updates the slot table and a reference of each id's version in
stream order, and places the message in the scatter's queue.
A record batch then sends its allocation to the sequencer.

The scatter sends BEGIN, one line and END of each dictionary batch to the
store, in stream order.
A batch that the walker rejected after binding is sent as BEGIN and END
only, and the store rejects it at BEGIN.
The store answers each END with a done, and the scatter then passes the
events of its queue to the sequencer in order.
The sequencer releases a record batch at its event, and the query engine
finishes released batches in release order.
The finish reaches the slot table as a separate message.

A message that its receiver does not expect is an error: BEGIN while a
batch is open, a line or END outside its batch, a line of a rejected batch,
a done with no batch waiting, a record batch event out of order or before
its allocation, and a finish of a slot whose count is zero.

A replacement can also be cut by ``s_axis_tlast``.
The stream sees a cut replacement as one that the walker rejected, but the
block learns of the cut only when the framer's verdict arrives, which is a
rule of its own at any later step.
The walker takes no header until the cut message's verdict has come, the
scatter sends its lines as for an accepted batch, and its END waits for the
verdict, which refuses the batch.
A message that is not cut leaves the framer at once.

Pipeline model
==============

Each step is one ``clk_core`` cycle, with the input of every unit chosen
freely: a new header, ``qe_batch_ready``, ``qe_batch_done`` and the end of
a record batch's writes.
The tables are the current slots, the unfinished counts and the total, the
store's version state, the sequencer's valid state, the batch queue and the
descriptor register.

.. list-table:: Stalls and bypasses in the pipeline model
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Behaviour
   * - bind_ready
     - taken from the registered counts; a finish in the same cycle is
       seen one cycle later (the RTL also registers bind_ready itself,
       which is safe because the counts it was taken from can only fall
       before the transfer)
   * - bind_slot
     - the slot after the binding, so a replacement writes its new slot
   * - finish
     - ``qe_batch_done`` is registered, then drives ``finish_valid``, and
       the counts change at the next edge
   * - dict and event crossings
     - transfers only on ``clk_quarter`` edges, valid and ready registered
   * - store
     - one command at a time; a BEGIN is checked one cycle after it is
       taken; entries and readability change at END
   * - event_ready
     - low for a record batch event until its allocation is queued, and
       low for any event while its message is inside the framer
   * - framer verdict
     - a free input, for a record batch, replacement or delta that the
       stream cuts, in any cycle after its binding; the walker takes no
       header while a cut message is inside the framer
   * - store END
     - waits in the line register for the verdict of its batch, and a cut
       batch is refused there, a delta closing its slot
   * - descriptor register
     - loaded when it is empty or taken; no descriptor is offered in the
       cycle after a load

Properties
==========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - ownership
     - no replacement resets or writes a slot that an unfinished batch
       ahead of it names (the pipeline model checks every released batch)
   * - data
     - for every released batch and every id whose valid bit is set, the
       named slot is readable and holds at least the entries that the
       stream had sent ahead of the batch; no entry is readable before it
       is written
   * - order
     - record batch events match their batches in stream order, the
       valid vector equals the stream's view when the batch was walked,
       and no descriptor is offered twice
   * - cut
     - no cut dictionary batch becomes readable, and no cut record batch is
       released before its verdict (pipeline model)
   * - deadlock
     - a state with no enabled rule is an error
   * - counts
     - the count of every id and slot equals the unfinished batches that
       name it (message model)

Deadlock is checked as a state with no successor.
In the message model every rule but a header read completes a finite piece
of work, so a state from which the stream can no longer move reaches such a
state.
Liveness was not used because its proof took longer than the safety check.

Sizes and results
=================

Both models use two slots, two unfinished record batches and a slot
capacity of two entries.
Every dictionary batch carries one entry.
The message model has two ids and room for two messages in the scatter.
The pipeline model has one id, because ids share nothing in the pipeline
but the total count.
Ids are a scalarset, so states equal up to a renaming of ids are stored
once.

.. list-table:: Results of ``make model THREADS=4`` at commit 1cc33e6
   :header-rows: 1
   :widths: 30 25 25 20

   * - Model
     - States
     - Rules fired
     - Time (s)
   * - ``versions.m``
     - 18,138,349
     - 59,286,545
     - 173
   * - ``pipeline.m``
     - 5,771,901
     - 35,618,808
     - 122

The whole run, with all broken variants, took 7 minutes 48 seconds on a
loaded machine with Rumur 2025.02.02, within the limit of 1,200 s for each
verifier.
With no message cut, the message model has 12,249,769 states and the
pipeline model 756,229, as before the framer's verdict was added.

Broken variants
===============

``VARIANT`` selects a broken protocol.
Each must fail, and the Makefile checks its message.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Model, variant
     - Change
     - Failure
     - Shortest failing stream
   * - versions 1
     - a replacement does not wait for the counts
     - replacement resets a slot that an unfinished batch names
     - record batch B0; replacement of id 1; second replacement of id 1
       while B0 is unfinished
   * - versions 2
     - the query engine releases a slot once a descriptor names the other
       slot, and a replacement waits for that release
     - deadlock
     - two replacements of id 1 with no record batch between them
   * - versions 3
     - a rejected dictionary batch gets no done
     - deadlock
     - rejected replacement of id 1; two record batches
   * - versions 4
     - a rejected dictionary batch leaves the valid bit set
     - valid vector differs from the stream
     - replacement of id 1; rejected replacement of id 1; record batch
   * - versions 5
     - a rejected delta discards its version
     - released batch reads a complete version
     - replacement of id 1; record batch B; delta; delta that overflows,
       while B is unfinished
   * - versions 6
     - a batch that the walker rejected after binding is not sent to the
       store
     - valid vector differs from the stream
     - replacement of id 1; two replacements of id 1 that the walker
       rejects; delta of id 1; record batch
   * - versions 7
     - a dictionary batch's END does not wait for the framer's verdict
     - cut dictionary batch becomes readable
     - replacement of id 1; cut replacement of id 0 whose END goes ahead of
       its verdict
   * - pipeline 1
     - a replacement takes the slot before the binding
     - replacement resets a slot that a released batch names
     - record batch; replacement of the same id
   * - pipeline 2
     - a descriptor is offered in the cycle after a load
     - descriptor offered twice
     - three record batches, ``qe_batch_ready`` high in two cycles in a
       row
   * - pipeline 3
     - a delta's entries become readable at BEGIN
     - no entry is readable before it is written
     - replacement; delta
   * - pipeline 4
     - the valid vector is taken at release instead of at the event
     - valid vector differs from the stream
     - two record batches, then a replacement, with ``qe_batch_ready`` low
       until the replacement's event
   * - pipeline 5
     - the store ends a dictionary batch without waiting for the verdict
     - cut dictionary batch becomes readable
     - cut replacement whose END reaches the store ahead of its verdict
   * - pipeline 6
     - the sequencer takes an event while its message is inside the framer
     - cut record batch released as accepted
     - cut record batch whose writes end and whose event is taken ahead of
       its verdict

Variants 2 and 3 of the message model are the deadlock of two replacements
without a record batch between them, and the rejected dictionary batch that
blocks every later record batch.
Variant 4 is the rejected dictionary batch that gives later batches wrong
values.

Findings and decisions
======================

The protocol that passes has these rules, which the RTL follows.

* Each id and slot has a count of unfinished record batches, and a
  replacement waits until the count of its new slot is zero.
  A batch is unfinished from its binding to its ``qe_batch_done``.
* A rejected dictionary batch gets a done and an event like an accepted
  one, so it never blocks later record batches.
* The sequencer sets an id's valid bit on an accepted dictionary event and
  clears it on a rejected one, and takes the valid vector of a record batch
  when its event arrives.
  An event with DICT_ID leaves every bit unchanged, because no slot was
  bound.
* A rejected delta leaves the committed entries of its version readable
  and closes the version to further deltas.
  Batches released before the delta still read every entry that they were
  given, and later batches see the id invalid.
* A dictionary batch that the walker rejects after binding must still
  reach the store, or a later delta can be appended to a stale slot and
  accepted.
  The scatter sends it as BEGIN with ``dict_reject`` set, followed at once
  by END.
  The store marks the version as for any other rejection and writes
  nothing, and its done reports the batch rejected with error 0, so the
  event keeps the walker's error.
* A delta's entries and a replacement's slot become readable at END.
  A read during a delta returns the committed entries and an error for the
  new ones.
* The descriptor register is loaded only through its enable, and the head
  of the queue moves one cycle after a load, so no descriptor is offered
  in that cycle.
* The block learns that a message is cut only from the framer's verdict,
  which can come after the message's dictionary lines or its writes.
  The store ends a dictionary batch only with its verdict and refuses a cut
  one, and the sequencer takes an event only once its message has left the
  framer.
  Neither wait changes the order of completion or release, and since the
  framer announces the next message only after the verdict, the verdict
  always concerns the newest message.

What the models leave out
=========================

The models do not cover the data values, the byte layout, the rebasing of
offsets or the offsets row that two deltas both write, which the testbench
checks through the dictionary reads.
A message that is not cut leaves the framer at once, which drops only the
states in which work waits for a verdict that changes nothing.
The message model cuts only replacements, because cut deltas took it past
54 million states, more than four times its size, before the run was
stopped, and the pipeline model, with one id, cuts record batches,
replacements and deltas.
The waits for the verdict cannot hold up the framer, because the realigner
drops a message's lines without its event or its END, but the models leave
out the staging ring, so this rests on the RTL.
The walker rejects only replacements, and deltas are rejected only by the
store, because walker errors on deltas would double the state count.
A slot that is not current and that no batch or message names has its
contents dropped from the state, which is sound because the next
replacement resets it before anything reads it (variant 6 keeps them).
Resets, APB changes of the dictionary shares and the 32-batch limit are not
modelled.
The pipeline model has one id and does not model query reads cycle by
cycle; its data property stands for a read in every cycle.
The region writes of record batches are not modelled.
Since the record batch commands run ahead of their checks (Specification,
section Body latency), a record batch still sends its event in stream order
and a dictionary batch still sends its lines only after its checks, so the
order of dictionary writes, completions and releases that the models check
is unchanged, and both models pass as before (``make model`` on commit
c60f665 with Rumur 2025.02.02).

Testbench cases
===============

Each failing stream above becomes a testbench case with this stream and
outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Stream and expected outcome
   * - replacement behind a held batch
     - record batch B0 held unfinished by the query engine, two
       replacements of one id; the second replacement binds only after
       B0's ``qe_batch_done``
   * - back-to-back replacements
     - two replacements of one id with no record batch between them,
       then a record batch; the stream completes
   * - rejected replacement
     - a replacement that overflows its slot, then two record batches;
       both are released with the id's valid bit clear, and a later
       accepted replacement sets it again
   * - overflow behind a released batch
     - replacement, record batch B held, delta, delta that overflows; B
       reads every entry and value word it was given, and the next batch
       has the id's valid bit clear
   * - walker-rejected replacement
     - replacement, two replacements of the same id rejected by the walker,
       delta, record batch; the delta is rejected with DICT_INVALID and the
       batch has the id's valid bit clear
   * - replacement after a record batch
     - record batch, then a replacement of the same id at once; the
       replacement is written to the other slot
   * - descriptors back to back
     - many record batches with ``qe_batch_ready`` high for several cycles;
       each descriptor is taken once, in order
   * - reads during a delta
     - reads of a delta's entries while its lines are written; an error
       before its END, the rebased entry after it
   * - valid vector behind a held descriptor
     - record batches with ``qe_batch_ready`` low, then a replacement whose
       event arrives before the descriptors are taken; they keep the
       valid bit clear
   * - cut replacement and cut delta
     - a replacement or a delta cut by ``s_axis_tlast`` inside its body, then
       a delta of the same id and a record batch; the delta is rejected
       with DICT_INVALID, the batch has the id's valid bit clear, a cut
       delta's slot reads its entries from before it and a cut
       replacement's slot gives errors
   * - cut record batch behind its close
     - a record batch whose body runs past its last buffer, cut in that
       tail; one descriptor with STREAM_LOST and the region offsets from
       before the batch

The committed ``cuts`` run leaves a cut message's descriptor, writes and
dictionary outcome unchecked (testbench notes, section Cut streams), so the
last two cases are not yet covered by it.
