=================================
CI from a clean copy
=================================

``.ci/run`` was run with ``CI=true`` and an empty ``HOME`` on a copy of the
working tree that held only the files under version control and the new
ones, with no build folder.
It took 5 minutes 51 seconds on 8 cores and passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - testbench through the sign-off command
     - OPEN: 13 of 15 items, ``dictionary`` and ``errors`` as listed in
       ``tb/pending``
   * - reference model tests
     - 52 passed, 1 expected failure
   * - synthesis
     - 94,933 cells, estimate 7 ps short of ``clk_core``
   * - floorplan and its checks
     - 54.0% utilization, 13 macros legal, supplies connected, no
       constraint without a match
   * - placement and electrical repair
     - no unconstrained endpoint, ``clk_core`` -21.9 ps
   * - equivalence of the placed netlist with the RTL
     - equivalent
   * - early sign-off on the placed DEF
     - PARTIAL, every judged check passed (placement, constrained,
       exceptions, sdc)
   * - floorplan check
     - passed

Touching every source file and calling ``make ci`` again ran nothing but
the content stamps.
A comment added to ``scripts/check_floorplan.py`` reran that check alone,
and taking it out again reran it once more.

Failing paths
=============

The placed timing had ten failing ``clk_core`` endpoints, all in the walker.

::

  u_walker.u_queue.free_one$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  844.3  866.2  -21.9 (VIOLATED)
  u_walker.u_queue.free_two$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  844.8  853.1   -8.3 (VIOLATED)
  u_walker.lane_address[4][31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  840.4  844.0   -3.6 (VIOLATED)
  u_walker.u_ram.u_macro/addr_in[3] (fakeram7_64x256)  813.9  816.2   -2.3 (VIOLATED)

The worst started at ``u_walker.u_queue.read_pointer[0]``: the occupancy of
the queue was still taken as the difference of the write and read pointers,
an 8-bit ripple subtraction of seven full adders ahead of the room compare.
That led to the count register of ``queue_and_setup_repair.rst``.

Second run
==========

The copy of run 9 was run again through ``.ci/run`` (run 13), with the
walker files, flow, Makefile and CI script of run 12 put over it and its
build folder removed.
It passed as before: testbench OPEN on the same two runs with the same
figures, 52 model tests, the placed netlist equivalent to the RTL, the early
sign-off PARTIAL with every judged check passed, and the floorplan check
passed.
Before its setup repair the placed ``clk_core`` slack was -1.8 ps (the
walker's SRAM address), and after it +17.2 ps
(``u_walker.vector_position[0][33]``), with ``clk_half`` at +170.3 ps,
``clk_quarter`` at +385.5 ps and 6.9% SLVT cells.

With the north output delays taken out of a copy of the functional
constraints, the placement stage of that copy stopped with 196 unconstrained
endpoints (``qe_batch_data[0]`` and on), so the check still acts after it
moved behind the electrical repair.
