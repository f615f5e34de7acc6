Release 1.3: at-speed transition-delay test (runs 22 to 24)
===========================================================

Release 1.2 tested the block for stuck-at faults only. Release 1.3 adds
launch-on-capture transition-delay patterns at the functional periods, holds
their power to full load, times ``scan_en`` in the shift-mode sign-off, and
hands both pattern sets to the tester in STIL. RTL, floorplan and layout are
those of release 1.2, and the locked testbench passes unchanged.

Runs
----

* Run 22 freed ``scan_en`` in every shift-mode reading of the constraints,
  the layout flow's included (commit 2ae28e0). The flow's repair then saw
  the ``scan_en`` paths at 10 ns as well, and the layout moved from release
  1.2's (cells, taps and macros 25,104 um2 against 25,132 um2) with the same
  slacks. The plan keeps the layout and sends any ``scan_en`` miss to the ECO
  stage, so this run was set aside.
* Run 23 holds ``scan_en`` high in the flow's shift mode, as release 1.2
  did (``SCAN_ENABLE_CASE``, commit 18d1074), and leaves it free only in the
  sign-off's and the views' shift mode. Its figures equal run 20's at every
  stage (final 25,132 um2, setup +0.026 ns, hold +0.021 ns in the flow). It is
  the working build of release 1.3.

``scan_en`` in shift
--------------------

With ``scan_en`` free in shift, the sign-off's timing of run 23 (``signoff
run --only timing``) reaches 12,051 ``SE`` pins from it: the 11,646 scan
flops and the test enables of 405 clock gates. Every one meets setup and
hold against the 10 ns tester clock with the 4 ns input budget, so no ECO
was needed and the layout stays release 1.2's.

========================  ==========  ==========  ===========  ===========
Shift mode                Setup, SS   Setup, FF   Hold, SS     Hold, FF
========================  ==========  ==========  ===========  ===========
from ``scan_en`` (ns)     +5.466      +5.668      +0.077       +0.046
all paths (ns)            +0.321      +0.777      +0.048       +0.021
========================  ==========  ==========  ===========  ===========

The worst setup paths in shift start at ``core_rst_n`` under its
``set_max_delay``, and the worst hold paths are scan links (``SI`` pins), as
in release 1.2. The other modes read as in release 1.2: +0.035 ns setup at
SS in func and capture, +0.021 ns hold at FF. The shift views now carry
setup and hold arcs from ``scan_en`` to ``core_clk`` and ``reg_clk``; ``make
check-views`` passes, and ``make parent-timing`` compares 806 slacks in
shift (804 in release 1.2), none more than 0.6 ps below the block's own.
