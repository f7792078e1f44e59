====================================
Placement with the electrical repair
====================================

The first global placement of the full RTL met ``clk_half`` (+237.8 ps) and
``clk_quarter`` (+402.5 ps) but left ``clk_core`` at -141.9 ps with 12
failing endpoints.

::

  u_scatter.u_builder.message_error[2]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  824.9  966.8 -141.9 (VIOLATED)
  u_scatter.u_builder.command_data[97]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  822.0  946.4 -124.4 (VIOLATED)
  u_framer.s_axis_tready$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  822.9  932.2 -109.4 (VIOLATED)
  u_walker.count_schema$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  787.0  799.7  -12.7 (VIOLATED)

Diagnosis
=========

The command builder paths start at the walker's ``item_length[15]``, an x1
flop that drives 23.7 fF at a slew of 310 ps, and its x1 inverter then takes
295 ps.
The framer path has a full adder driving 8.6 fF at a slew of 403 ps.
Both are electrical faults that the global placer's netlist still holds,
since the repair of slew, capacitance and fan-out only follows it.

Fix
===

The placement stage now runs on through the flow's electrical repair, and
the reports, the placed DEF and the netlist for the equivalence check are
taken after it.
The repair resized 43 cells and added 62 buffers, beside 530 buffers behind
tie cells.

.. list-table::
   :header-rows: 1

   * - Clock
     - Global placement (ps)
     - After the electrical repair (ps)
   * - ``clk_core``
     - -141.9
     - -6.4
   * - ``clk_half``
     - +237.8
     - +237.8
   * - ``clk_quarter``
     - +402.5
     - +402.5

The one path left was the walker's hop add into ``last_row_index[4]``, a
ripple of ten full adders over the 14 address bits.
SLVT cells were 7.1% of the total.
