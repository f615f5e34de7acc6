Hand-off views and the ECO stage
================================

Runs 8, 9 and 10 rebuilt the frozen design from a clean checkout with
``make signoff``, which now runs the ECO stage between routing and the final
stage, writes the hand-off views, runs the own scripts and the whole sign-off,
and draws the layout and IR-drop pictures. Each run used 8 threads and a build
folder of its own.

What decided the runs
---------------------

* The final stage's timing report, and the ECO stage's repair, had read the
  extraction without handing it to the timer, so both saw the wires of the
  global route. The final report of run 7 showed -3 ps of hold at FF where
  sign-off read +21 ps. Both stages now hand the extraction to the timer, and
  the final report of run 8 reads +22 ps at FF and +26 ps of setup at SS.
* With the extraction in hand, the ECO stage of run 8 found no end under the
  20 ps hold margin, but its hold repair padded the 3,624 ends that met the
  margin narrowly, with 2,053 buffers (+158 um2). Sign-off hold at FF moved
  from +20.5 ps (run 7) to +21.1 ps. That is not worth 2% more cells, so the
  ECO stage now mends only ends under the margin. In run 9 it changed no cell,
  and the layout equals that of run 7.
* The netlist checks and measurements took their netlist from a fixed build
  folder, so the first ``make signoff`` of run 8 stopped at the scan flush.
  They now follow the build folder in use.

.. code-block:: text

   run 8   ECO 2349 cells new or changed, 4642 nets routed again
           eco wns_ns 0.026 tns_ns 0.00 hold_ns 0.022 area_um2 26657 utilization 0.545
   run 9   ECO 0 cells new or changed, 0 nets routed again
           eco wns_ns 0.026 tns_ns 0.00 hold_ns 0.021 area_um2 26499 utilization 0.542

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
     - run 9
     - run 10
   * - sign-off setup slack at SS
     - +0.0318 ns
     - +0.0317 ns
     - +0.0318 ns
     - +0.0318 ns
   * - sign-off hold slack at FF
     - +0.0205 ns
     - +0.0211 ns
     - +0.0205 ns
     - +0.0205 ns
   * - cell area (sign-off)
     - 13,654 um2
     - 13,812 um2
     - 13,654 um2
     - 13,654 um2
   * - total power (sign-off, typical)
     - 65.1 mW
     - 65.2 mW
     - 65.1 mW
     - 65.1 mW
   * - surviving mutants
     - 7
     - 7 (bench before the new tests)
     - 2, both shown equivalent
     - 2, both shown equivalent
   * - verdict
     - OPEN (goals), 27 passed
     - OPEN (goals), 28 passed
     - OPEN (goals), 28 passed
     - OPEN (goals), 28 passed

The sign-off report of run 10 is ``runs/signoff_report.rst`` at commit 8030b72.

Hand-off views
--------------

``make views`` writes the GDS, the abstract LEF, the final netlist, the SPEF,
the constraints of each mode and the Liberty views of SS and FF, each Liberty
view from a session that loads only its own corner. ``make check-views`` holds
them to one set of ports and the fast view to shorter clock-to-output delays,
and fails on its two bad inputs. In run 8 the views took 24 s in all:

.. code-block:: text

   views: 431 ports, 100 clocked outputs, llr_valid 769 ps slow and 404 ps fast
   CHECK PASS views
   FAIL 100 outputs are not at least 20% faster in the fast view (['llr_data[0]', ...])
   FAIL LEF: 1 ports missing (['reg_ack']), 0 extra ([])

Run 10: the same build on a machine set up anew
------------------------------------------------

Run 10 was ``make signoff`` from a clean checkout of commit d4362a2, which
differs from f37641e in documents and a testbench comment only, with 8 threads
on a machine set up anew and an empty build folder. It took 84 minutes from
the start of synthesis to the pictures, 71 of them in the sign-off command.
Every stage's report equals run 9's (ECO stage: setup +0.026 ns, hold
+0.021 ns, 26,499 um2, no cell changed), the sign-off figures equal those
recorded in ``runs/signoff.csv`` at commit d4362a2, every own script gave
run 9's figures, and the layout and IR pictures are the same files.
``make ci`` from a clean checkout of the same commit passed its five steps.

Reading the views into a parent
-------------------------------

``make parent-timing`` was then run on the views of run 10. It reads the
abstract and one Liberty view into a parent netlist around one instance of the
block, and holds each port's setup and hold slack there to the block's own
timing from the view netlist and parasitics (``doc/integration.rst``):

.. code-block:: text

   parent timing ss: 428 ports, 770 slacks compared, tolerance 5.0 ps
     setup: views at most +0.0 ps against the block (reg_req), at least -0.6 ps
     hold: views at most +0.0 ps against the block (llr_data[33]), at least -0.2 ps
   CHECK PASS parent timing
   parent timing ff: 428 ports, 770 slacks compared, tolerance 5.0 ps
     setup: views at most +0.0 ps against the block (reg_addr[4]), at least -0.3 ps
     hold: views at most +0.0 ps against the block (llr_data[8]), at least -0.1 ps
   CHECK PASS parent timing
   bad input: the slow view read at FF
     hold: views at most +161.0 ps against the block (llr_valid), at least -18.7 ps
   FAIL llr_data[0] hold: 369.5 ps through the views, 217.3 ps in the block
   CHECK FAIL parent timing

The three resets and ``scan_in[12]`` are listed and not compared at either
corner: in the block they are bound only by ``set_max_delay
-ignore_clock_latency``, which a Liberty view can't carry, and the views read
27 to 220 ps more slack on them than the block's bound leaves.

Not checked
-----------

* The views were read into a parent netlist for timing only; no parent
  floorplan placed the abstract, and no parent's own logic was timed against
  it.
* The Liberty views cover the functional mode only.
