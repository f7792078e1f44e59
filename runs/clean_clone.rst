=============================
CI from a clean clone
=============================

Run 18 is ``.ci/run`` with ``CI=true`` and an empty ``HOME`` on a fresh clone
of commit 724347a, with nothing built.
It finished in 10 minutes 38 seconds on 8 threads and exited 0.
It is the first run with the walker that starts in the root select and sends
the body length as the Message fields are read, and the first CI run with
mutants.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - testbench and mutants through the sign-off command
     - lock, design, bench pass; mutants OPEN at 25 of 30 (listed in
       ``signoff/pending``), control logic passes; 314 s for the mutants
   * - reference model tests
     - 58 passed, 1 expected failure
   * - synthesis
     - 94,161 cells, 23,980 registers, estimate 73 ps short of ``clk_core``
   * - floorplan
     - 54.0% utilization, core 177.44 x 221.67 um
   * - placement with electrical and setup repair
     - 102,263 cells, 60.6% of the core, SLVT 5.4% of cells
   * - equivalence of the placed netlist with the RTL
     - equivalent
   * - early sign-off on the placed DEF
     - PARTIAL, every judged check passed (lock, placement, constrained,
       exceptions, sdc)
   * - floorplan check
     - passed, with 764 cells of the global placement in a keep-out noted

Placed worst slack, ideal clocks, SS::

  u_walker.sending_buffers$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  845.5  803.1   42.4 (MET)
  u_scatter.u_staging.body_word_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1685.6 1537.4  148.2 (MET)
  u_scatter.u_realigner.out_side[44]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 3425.9 3190.5  235.4 (MET)
  m_axi_awvalid (output)               1855.6  468.4 1387.2 (MET)

Hold is met by +28.6 ps on ``clk_quarter``, +32.2 on ``clk_core`` and +56.1
on ``clk_half`` at placement with ideal clocks.
The two scan-port false paths of the functional constraints match no path
until the chains are stitched, which the early run notes.
The layout picture ``placed.png`` is this run's, made by ``make picture`` and
reduced to 700 pixels wide.

Not run: clock tree, routing, parasitic extraction, power, IR drop, DRC, LVS
and the full sign-off.
