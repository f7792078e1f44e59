=============================
Walker paths in synthesis
=============================

Synthesis of the full RTL estimated the layout 346 ps short of the
``clk_core`` period.
When one path misses by that much, synthesis stops aiming at the clock and
lets every path slip by as much, so the worst walker paths were mended first
and the estimate read again after each change.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst path by the estimate
     - Slack (ps)
   * - full RTL
     - ``u_walker.u_reorder.pointer[0]`` to ``u_walker.u_queue.free_two``
     - -346
   * - queue room precomputed
     - ``u_walker.body_length[3]`` to
       ``u_walker.g_extractor[0].u_extractor.result[97]``
     - -353
   * - slot loads registered, body length copy on ``clk_half``
     - ``u_dictionary.qe_dict_rsp_data[8]`` to its port, then the walker's
       hop add (``lane_value[4]`` to ``last_row_index``, -25)
     - -27

Causes and fixes
================

Queue room.
The free flags of the buffer queue were formed from the next write and read
pointers, so the path ran from the reorder pointer through the checker's take
decision, the push count, an 8-bit add, a subtraction and a compare.
The room is now compared for every push and pop count from the current
count and picked by the count at the end.
A discard only frees entries, so the flags see its room one cycle later.

Body length.
The extractors compared each buffer's offset plus length with the walker's
``body_length`` register, a ``clk_core`` register, so the 65-bit sum and
compare had one core period instead of one ``clk_half`` period.
The extractors now read a copy loaded on ``clk_half``.
The walker sets the body length when it reads the header, several hops
before the first descriptor of the message is dispatched, and an assertion
in the walker checks that the copy equals the register whenever a descriptor
is out.

Slot loads.
The grant of a vector row needed to know which dispatch slots would be
loaded at the next edge, decoded from the targets of the row in flight.
That decode, whose net of 259 sinks also drove the slot load enables, is
now registered per slot when the row is granted.

The hop itself (offset select into a register, then the add, the compare
with the held row and the address back to the SRAM) stays at two core
cycles, and no stage was added on the walk.

Bounds check
============

After run 14 the estimate was 89 ps short again, led by an extractor's
bounds check, a 65-bit sum of offset and length compared with the body
length and built slow because every path had been let slip.
The body length is below 2^32, so a nonnegative field with any of bits 62 to
32 set is beyond it.
The check now adds only the low words and ORs in those upper bits, which
gives the same error codes and the same sum bits in the result.
The estimate went from -89 to -18 ps (the walker's 34-bit vector position
add) and the cell count from 94,285 to 91,964.

Placed in run 15, the block met ``clk_core`` by +40.9 ps
(``u_walker.vector_position[0][33]``), ``clk_half`` by +214.0 ps and
``clk_quarter`` by +365.2 ps after the setup repair, and missed
``clk_core`` by only 31.1 ps before it, on six endpoints.

::

  u_sequencer.message_count[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  831.3  862.4  -31.1 (VIOLATED)
  u_dictionary.dict_ready$_DFF_P_/D (SDFHx4_ASAP7_75t_R)  812.9  838.5  -25.6 (VIOLATED)
  u_walker.u_queue.used[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  832.8  850.5  -17.7 (VIOLATED)

The queue count path ran from the walker's ``item_buffer_count[1]`` through
the command builder's ready (380 ps), the pop, and a ripple subtraction of
the discard count with the pop in it (seven carry cells) into ``used[7]``.
The discard count is now formed for both values of the pop and picked by it.

Checks
======

The ten testbench runs gave the same results and figures after each change
as before it, on the same RTL of the other units: for the first changes
8 pass, ``dictionary`` and ``errors`` fail as listed in ``tb/pending`` at the
time, and workload 34 cycles, 8-byte padding 55, short 36, 0.9994 beats a
cycle; for the bounds check all ten pass, with 30, 55, 36 and 0.9994.
The two assertions added to the walker and the queue were each seen to fail
once on a broken copy of the RTL (a body length copy loaded only in reset,
and a queue count that gains one entry a cycle).
