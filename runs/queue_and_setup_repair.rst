===============================================
Queue pointers and setup repair at placement
===============================================

Run 10 took three walker changes into the flow after the clean CI run
(``clean_ci.rst``).
The queue keeps its occupancy in a register, which is stepped by the push
and pop counts through sums formed ahead of them, and which an assertion
holds to the pointers' difference.
The reorder point selects its two results by a one-hot register, in place of
the decode of a binary pointer into a net of 195 sinks.
The released row in the count step is taken from the vector position
register, which is what the address of that step holds, so that the release
no longer follows the lane adders.

Failing paths
=============

Run 10 placed with ``clk_core`` at -137.6 ps.

::

  u_walker.u_queue.write_pointer[1]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  823.4  961.0 -137.6 (VIOLATED)
  u_walker.u_queue.write_pointer[5]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  823.9  916.6  -92.7 (VIOLATED)
  u_scatter.u_builder.guess_after_entry[1]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  834.1  899.5  -65.4 (VIOLATED)
  u_walker.u_ram.u_macro/addr_in[4] (fakeram7_64x256)  813.9  877.2  -63.4 (VIOLATED)

The write pointer path runs from ``u_reorder.first_select[2]`` through the
take decision in 478 ps, then through the 8-bit add of the push count, where
a full adder drives 4.1 fF (179 ps), an x1 inverter 10.7 fF (148 ps) and an
AO32x1 13.3 fF (139 ps) into the pointer, which sits among the bank write
decoders of all 128 entries.
The SRAM address path is the hop add, a ripple of eleven carry cells
(about 400 ps) ahead of the row compare and the address select.
The netlist of run 10 differed from run 9 by only a few hundred cells, so the
jump from -21.9 to -137.6 ps came from small cells that the electrical repair
leaves on long nets, which no limit of slew or capacitance catches.

Fixes
=====

The write pointer now picks one of three sums formed ahead of the push
count, with the discard taking the commit pointer ahead of them.
The placement stage now ends with a setup repair (sizing, buffering and
threshold swaps) before the reports and the placed DEF are written, as the
flow does after the clock tree.
The run then needs no later stage to find out what placement can reach.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Clock (ps)
     - Run 10
     - Run 11, before the setup repair
     - Run 11
     - Run 12, before the setup repair
     - Run 12
   * - ``clk_core``
     - -137.6
     - -12.9
     - +37.1
     - -11.9
     - +37.3
   * - ``clk_half``
     - +213.1
     - not kept
     - +156.1
     - not kept
     - +188.6
   * - ``clk_quarter``
     - +383.5
     - not kept
     - +382.4
     - not kept
     - +370.9

Before its setup repair run 11 had two failing endpoints, the worst in the
command builder (``guess_after_entry[1]``), and run 12 one, the walker's
``body_lines[24]`` (the line count of the body length, a 33-bit add behind
the header read).
In run 12 the repair resized 19,783 cells (16,668 of them by threshold),
removed 2,209 buffers and added 1,547.
SLVT cells are 5.6% of 98,245, against the specification's 35%.
Hold, with ideal clocks, is met by 20.4 ps or more on every clock.
The global placement ended at an overflow of 0.0992, and the picture
(``placed.png``) shows no crowded region beyond the channels beside the
staging macros.

Placed timing report of run 12::

  max_delay/setup group clk_core
  u_walker.u_ram.u_macro/addr_in[4] (fakeram7_64x256)  813.9  776.6   37.3 (MET)
  max_delay/setup group clk_half
  u_walker.g_extractor[3].u_extractor.result[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1663.9 1475.2  188.6 (MET)
  max_delay/setup group clk_quarter
  u_scatter.u_command_queue.command_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 3430.4 3059.4  370.9 (MET)
  tns max 0.0
  wns max 0.0
  Design area 23787 um^2 60% utilization.

The worst ``clk_core`` path is the hop: from ``u_walker.lane_value[0][0]``
through the 14-bit address add (to 467 ps), the compare with the held row,
the lane select and the address select into the SRAM at 776.6 ps, against
813.9 ps.

Early sign-off on the placed DEF of run 12::

  PASS  placement    2 of 2 items passed, 12 s
  PASS  constrained  19 of 19 items passed, 262 s
  PASS  exceptions   2 of 2 items passed, 262 s
  PASS  sdc          22 of 22 items passed, 263 s
  figures: timed_endpoints=52353 exceptions=17 excepted_endpoints=190 max_delays_ns=10.889
  SIGNOFF PARTIAL ipcd (not signed off): 5 passed; ...

The placed netlist of run 12 was proved equivalent to the RTL, and the
floorplan check passed.

Run 14
======

Run 14 is ``make ci`` in the project's own build folder on the RTL as it
stood after run 13.
The testbench passed all ten runs through the sign-off command, with a body
latency of 30 core cycles (8-byte padding 55, short messages 36) and 0.9994
beats a cycle, and the 56 model tests passed.
Synthesis gave 94,285 cells, with an estimate 89 ps short of the period, led
by an extractor's bounds check and the walker's hop adds.
Before the setup repair the placed ``clk_core`` slack was -127.2 ps on 91
endpoints: the command builder's ``entry_index[1]`` to
``guess_after_entry[1]`` through 30 levels of AO and OA cells, and the
walker's hop from ``vtable_base[0][0]`` through the vtable subtraction, the
row compare and an AO221x2 driving 16.5 fF of wire into the SRAM
(``addr_in[4]``, -95.7 ps).
The repair resized 22,745 cells (18,580 by threshold), removed 2,329 buffers
and added 1,764.

::

  max_delay/setup group clk_core
  u_walker.u_ram.u_macro/addr_in[2] (fakeram7_64x256)  813.9  779.8   34.1 (MET)
  max_delay/setup group clk_half
  u_walker.g_extractor[3].u_extractor.result[98]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1698.6 1509.7  188.9 (MET)
  max_delay/setup group clk_quarter
  u_scatter.u_staging.filled_lines[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 3414.7 3042.7  372.0 (MET)
  tns max 0.0
  wns max 0.0
  Design area 23851 um^2 61% utilization.

Early sign-off on its placed DEF::

  PASS  placement    2 of 2 items passed, 13 s
  PASS  exceptions   2 of 2 items passed, 303 s
  PASS  constrained  19 of 19 items passed, 303 s
  PASS  sdc          22 of 22 items passed, 304 s
  figures: timed_endpoints=52352 exceptions=17 excepted_endpoints=188 max_delays_ns=10.889
  SIGNOFF PARTIAL ipcd (not signed off): 5 passed; ...

The placed netlist was proved equivalent to the RTL and the floorplan check
passed.
SLVT cells are 5.7% of 102,013, hold with ideal clocks is met by 21.0 ps or
more, and the placer ended at an overflow of 0.0996.
The whole of ``make ci`` took 7 minutes 21 seconds on 8 cores, of which the
early sign-off took about 5 minutes.

Run 16
======

Run 16 is ``make ci`` on the working tree with the bounds check of
``walker_synthesis.rst`` and the queue discard count formed for both values
of the pop.
The testbench passed all ten runs (body latency 30 core cycles, 8-byte
padding 55, short messages 36, 0.9994 beats a cycle), the model tests
passed, the placed netlist was proved equivalent to the RTL, the early
sign-off passed every check it judged and the floorplan check passed, in
6 minutes 53 seconds.
Synthesis gave 92,891 cells with an estimate 55 ps short of the period.
Before the setup repair the placed ``clk_core`` slack was -54.3 ps on four
endpoints, all ``u_walker.items_left``: from ``u_checker.checked[0]``
through the drain test (a subtraction of the dispatched and checked counts,
five carry cells, and a compare with the count taken in this cycle), the
message end, and an OR2x2 that drives 18 loads (95 ps) into the item
counter.
The repair resized 20,046 cells (15,307 by threshold), removed 340 buffers
and added 544.

::

  max_delay/setup group clk_core
  u_walker.vector_position[0][33]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  824.2  803.2   21.0 (MET)
  max_delay/setup group clk_half
  u_walker.g_extractor[3].u_extractor.result[97]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1697.4 1531.5  165.9 (MET)
  max_delay/setup group clk_quarter
  u_scatter.u_staging.filled_lines[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 3415.1 3038.9  376.2 (MET)
  tns max 0.0
  wns max 0.0
  Design area 23857 um^2 61% utilization.

Early sign-off on its placed DEF::

  PASS  placement    2 of 2 items passed, 16 s
  PASS  constrained  19 of 19 items passed, 262 s
  PASS  exceptions   2 of 2 items passed, 262 s
  PASS  sdc          22 of 22 items passed, 263 s
  figures: timed_endpoints=52352 exceptions=17 excepted_endpoints=188 max_delays_ns=10.889
  SIGNOFF PARTIAL ipcd (not signed off): 5 passed; ...

SLVT cells are 6.1% of 101,764, hold with ideal clocks is met by 20.9 ps or
more and the placer ended at an overflow of 0.0993.

.. list-table::
   :header-rows: 1

   * - Clock (ps)
     - Run 15
     - Run 16, before the setup repair
     - Run 16
   * - ``clk_core``
     - +40.9
     - -54.3
     - +21.0
   * - ``clk_half``
     - +214.0
     - not kept
     - +165.9
   * - ``clk_quarter``
     - +365.2
     - not kept
     - +376.2

Synthesis places the slack differently at every run, because it balances
all paths against the worst, so the figure before the repair moves by tens
of picoseconds between runs of nearly the same RTL (-31.1 ps in run 15,
-54.3 ps in run 16).
The walker now keeps the number of descriptors out in a register, stepped
through sums formed for every count taken and compared for each of them, and
an assertion holds it to the difference of the dispatch and check counts.
Run 17 took that change through ``make -k ci``.
Its testbench figures are those of run 16 on the same testbench, but the
write slave of the testbench had gained a check in the meantime, and
``random_ready`` and ``reset_both`` now fail on it with the walker of run 16
as well (``m_axi W beat of burst 11 offered before its AW``), so they lie
with the write master.
Synthesis gave 93,933 cells, 13 ps short by the estimate (the walker's hop
into the SRAM address).
Before the setup repair the placed ``clk_core`` slack was -30.6 ps on seven
endpoints (worst ``u_walker.item_length[2]``), and after it +35.4 ps
(``u_scatter.u_builder.entry_address[40]``), with ``clk_half`` at +156.6 ps
and ``clk_quarter`` at +341.3 ps.
The repair resized 34,455 cells (25,867 by threshold), removed 1,325
buffers and added 1,016.

Final run
=========

Run 17 is the last run, and ``placed.png`` is its layout.
The placed netlist was proved equivalent to the RTL, the early sign-off
passed every check it judged and the floorplan check passed, in 6 minutes
20 seconds for the whole of ``make -k ci``.
SLVT cells are 4.0% of 101,212, hold with ideal clocks is met by 21.2 ps or
more and the placer ended at an overflow of 0.0988.

::

  max_delay/setup group clk_core
  u_scatter.u_builder.entry_address[40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  822.5  787.1   35.4 (MET)
  max_delay/setup group clk_half
  u_walker.g_extractor[3].u_extractor.result[99]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1679.4 1522.8  156.6 (MET)
  max_delay/setup group clk_quarter
  u_scatter.u_staging.filled_lines[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 3414.7 3073.4  341.3 (MET)
  tns max 0.0
  wns max 0.0
  Design area 23795 um^2 60% utilization.

Early sign-off on its placed DEF::

  PASS  placement    2 of 2 items passed, 14 s
  PASS  constrained  19 of 19 items passed, 253 s
  PASS  exceptions   2 of 2 items passed, 253 s
  PASS  sdc          22 of 22 items passed, 254 s
  figures: timed_endpoints=52336 exceptions=17 excepted_endpoints=188 max_delays_ns=10.889
  SIGNOFF PARTIAL ipcd (not signed off): 5 passed; ...

Testbench through the sign-off command::

  FAIL  bench        13 of 15 items passed, 40 s
          fail run/test=random_ready: BENCH FAIL: 100 errors in test random_ready, after: ERROR 4552.125 ns: m_axi W beat of burst 11 offered before its AW, 11 AW offered

Unchecked and open
==================

The timing is by ideal clocks and placement parasitics, before the clock
tree, so skew and the macros' real clock arrivals are not in these figures.
The macro views are typical only, so every figure that rests on a macro
pin is an estimate.
No global route was run, so congestion is known only from the placer's
overflow.
With the RTL of the other units as it stood after run 11, the testbench
stalls in every run (``workload``: no progress for 20,000 core cycles at
input beat 663 of 5,376, no write and no descriptor).
The walker files of run 12 on the RTL of run 6 give the same results and
figures as before, while the walker files of run 6 on the later RTL stall
the same way, so the stall lay in the other units' changes between the two
runs.
By run 14 the other units had moved on and all ten runs passed again (see
above).
