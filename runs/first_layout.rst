First layouts of the full RTL
=============================

Run 3 took the RTL through synthesis, floorplan, scan, placement, clock tree, routing,
fill and GDS in about four minutes at 8 threads. The flow's own timing, in func mode at
SS and FF, was met at every stage, and the router ended with no violation. The sign-off
timing of that layout (``--only slack,electrical,clocks``, all four modes, extracted
wires) then failed in shift mode alone:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ns)
     - Hold SS (ns)
     - Hold FF (ns)
   * - func
     - 0.211
     - 0.032
     - 0.013
   * - capture
     - 0.211
     - 0.032
     - 0.013
   * - bist
     - 0.211
     - 0.032
     - 0.013
   * - shift
     - -3.189
     - -0.110
     - -0.095

Setup in shift mode
-------------------

::

    Startpoint: core_rst_n (input port)
    Endpoint: wm_ready (output port clocked by core_clk)
                              1.2500    1.2500   max_delay
                             -4.0000   -2.7500   output external delay
                                       -3.1892   slack (VIOLATED)

In test mode the reset synchronizers pass the pin straight through, so each reset reaches
the stream handshake outputs through gates alone. The bound of one core period on the
resets covered every path from them, and in shift mode the outputs carry 4 ns of output
delay, which no path can meet under a 1.25 ns bound. The bound now ends at the data
pins of registers, as the reset is only meant to reach them in time. The paths through the
test bypass to the outputs are left untimed: in func and bist mode they are false, and in
test mode the tester holds the reset still while it strobes the outputs.

Hold in shift mode
------------------

::

    Startpoint: u_regs.u_port.request$_SDFFE_PP0P_ (clocked by reg_clk)
    Endpoint: u_regs.u_core.u_request_sync.stage1$_DFF_P_ (clocked by core_clk)
                                       -0.0949   slack (VIOLATED)

In shift mode ``core_clk`` and ``reg_clk`` are one tester clock, so the register port's
crossings into the core are timed for hold. The ``reg_clk`` tree is about 120 ps shorter
than the ``core_clk`` tree, and the flow had timed func mode only, where these crossings
have no hold check. The flow now reads the constraints of func and shift mode into modes
of their own, with shift scenes at SS and FF beside the func ones, so that hold repair
sees both. On the clock-tree database of run 3 this added 274 hold buffers and took the
worst hold from -0.124 ns to +0.010 ns, with setup unchanged at +0.022 ns.

Run 4 is the whole flow again with both changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Area (um2)
     - Utilization
   * - placed
     - 0.022
     - 0.00
     - 0.006
     - 27,284
     - 52.2%
   * - clock tree
     - 0.021
     - 0.00
     - 0.010
     - 27,674
     - 53.0%
   * - routed
     - 0.024
     - 0.00
     - 0.013
     - 27,921
     - 53.4%
   * - final, full extraction
     - 0.056
     - 0.00
     - -0.003
     - 27,921
     - 53.4%

The floorplan check, the equivalence check of the placed netlist and the early sign-off
passed on run 4, and so did the sign-off's slack, electrical and clock checks in all four
modes at SS, TT and FF on its own extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ns)
     - Setup FF (ns)
     - Hold SS (ns)
     - Hold FF (ns)
   * - func, capture, bist
     - 0.031
     - 0.449
     - 0.031
     - 0.012
   * - shift
     - 0.216
     - 0.749
     - 0.031
     - 0.012

The clock figures of that run were 244 ps of insertion, 35 ps of skew, a clock slew of
32 ps at typical and a port skew of 10 ps. Three things stay open or were checked in part:

* The flow's own full extraction after fill reads a hold slack of -3 ps at FF, where the
  sign-off reads +12 ps, so the flow's final figure is the more pessimistic one.
* The sign-off configuration in ``signoff/`` names no modes yet, so the committed early
  run times func mode alone and fails its check of the shift, capture and bist limits.
  The runs above used a copy with the four modes.
* The sign-off's placement, grid, macro, routing, DRC and LVS checks passed on the final
  layout of run 4. LVS traced metal to the cells' pins only, since the kit has no LVS deck. Its DRC ran on 114 of 567 windows, and its 79,957 markers all lie in
  the 16 rules that stock blocks break too. Static drop and power need the workload run
  on the final netlist and were not run, and the kit has no antenna rules.
