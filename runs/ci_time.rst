CI step times
=============

``.ci/run`` (``make ci``) passed from clean checkouts of release 1.2 in 31 and
35 minutes, against an aim of 20. Its steps ran one after the other. We timed
each step of that run, and then ran the steps side by side. Every run below
started from a clean clone with an empty HOME and no other environment (``env
-i PATH=... HOME=$(mktemp -d) PYTHON_EXE=... bash .ci/run``, with
``THREADS=6`` added for the sequential run), on the 15-core machine, whose
load average stood between 11 and 29 through these runs from other work. The times are
therefore those of a loaded machine. The same sequential run took 56 minutes
here, with the layout steps at 6 threads instead of 8, where it had taken 31
to 35 before.

Where the time went
-------------------

The sequential run of commit 26627eb, with the layout steps at 6 threads,
took 3,369 s. Two steps held 86% of it.

* The sign-off's function run (lock, design, bench, coverage and mutants)
  took 2,057 s. Most of it went to C++ builds of the main bench, which the
  sign-off runs one after another because each build claims all the jobs of
  the run: 8 minutes for the plain bench, 9.5 for the one with coverage and 7
  for the one with the mutants, each on a single core.
* The flow step took 846 s: synthesis 35, floorplan 21, global placement
  250, floorplan check 8, equivalence 74 and the sign-off's early run 458.
* model-check took 198 s, most of it in the whitening schedule's generator.
  It rewrote the vectors and the schedule in place, so no step that reads
  them could start before it ended.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1635 s
   PASS  coverage     3 of 3 items passed, 1658 s
   PASS  mutants      4 of 4 items passed, 2055 s
   PASS  sdc          44 of 44 items passed, 458 s

What changed
------------

* model-check regenerates the vectors and the schedule in a copy under the
  build folder and compares the copy with the committed files, so the tree is
  never rewritten and no step waits for it. It still fails on any difference.
  A committed ``framing/llr.hex`` with one digit changed failed it
  (``Files tests/cases/framing/llr.hex and
  build/flow/model_check/tests/cases/framing/llr.hex differ``).
* The function checks run as three sign-off runs with their own output
  folders (``make bench-runs``, ``bench-coverage`` and ``bench-mutants``,
  which ``make bench`` starts together), so that the three large builds
  proceed at once.
* ``make ci`` starts each step in a make of its own, three at a time, with
  the threads and jobs of ``CI_FLAGS``: 3 threads for the flow and its
  early run, 2 jobs for the mutant run and 1 for the other two sign-off
  runs. The flow and the floorplan cases run in turn, as do the mutant run and
  the mutant proofs, so the steps in flight hold six threads at most. Each
  step's log goes to ``build/flow/ci``. The logs are printed in a fixed
  order after every step has ended, then each step's result and time, and
  each failed step is named.

No check was dropped or shortened. The sign-off's runs keep their checks and
items, and every step runs even when another fails.

Step times
----------

A first side-by-side run (commit 3a6840f) started four steps at a time. It
passed in 2,098 s, but when the mutant proofs, the early run, the coverage run
and model-check overlapped its steps held seven threads, and one 10 s sample
of its processes showed 7.0 cores busy. The committed order (commit b60433b)
runs three at a time.

.. list-table::
   :header-rows: 1

   * - Step
     - One after another (s)
     - Four at a time (s)
     - Three at a time (s)
   * - model-check
     - 198
     - 260
     - 223
   * - unit
     - 7
     - 7
     - 12
   * - test-register-cases
     - 2
     - 2
     - 3
   * - bench (one run)
     - 2,057
     -
     -
   * - bench-runs
     -
     - 758
     - 710
   * - bench-coverage
     -
     - 1,206
     - 1,104
   * - bench-mutants
     -
     - 1,706
     - 1,664
   * - mutant-proof
     - 217
     - 385
     - 294
   * - pictures-cases
     - 3
     - 3
     - 3
   * - ci-flow
     - 846
     - 2,003
     - 1,910
   * - check-floorplan-cases
     - 37
     - 51
     - 43
   * - whole run
     - 3,369
     - 2,098
     - 2,129

Each step takes longer side by side than alone, because it shares the cores
and runs at fewer threads. In the committed order the flow step took 1,910 s:
synthesis 49, floorplan 40, global placement 470, floorplan check 16,
equivalence 113 and the early run 1,219. The early run's four SS timing runs
took 9.5 to 15 minutes each and started one after another as its three jobs
came free. The processes of this run, sampled every 10 s, kept 3.3 cores busy
on average and 6.0 at most.

.. code-block:: text

   ci: bench-runs passed in 710 s
   ci: bench-mutants passed in 1664 s
   ci: bench-coverage passed in 1104 s
   ci: ci-flow passed in 1910 s
   ci: mutant-proof passed in 294 s
   ci: all steps ended in 2123 s
   ci: 10 passed, 0 failed

A failing step
--------------

A clone of commit b60433b with one more commit, in which the cut-off DEF case
of the pictures was replaced by the whole one, ran the same way. Every other
step passed, and the run failed by that step's name with exit status 2, in
1,926 s:

.. code-block:: text

   ci: pictures-cases failed in 4 s
   ci: all steps ended in 1921 s
   == pictures-cases
   layout_image passed a cut-off input
   FAILED: pictures-cases
   ci: 9 passed, 1 failed

Four steps side by side
-----------------------

The longest chain was bench-mutants followed by mutant-proof (972 and 528 s,
1,500 s in all, measured from a clean checkout of commit 04de53c beside a
sign-off run), although mutant-proof reads nothing that bench-mutants writes.
Commit 9ea2ec3 lets the two run side by side, four steps at a time (eight
threads at most), with mutant-proof among the first. From a clean checkout
of commit 6d444f2 with an empty HOME, beside the simulations of a release
run for its first 20 minutes, ``.ci/run`` took 19.3 minutes (1,156 s for the
steps): the longest chain is now ci-flow (944 s), check-floorplan-cases (45 s)
and atpg-cases (167 s), and bench-mutants alone takes 1,080 s.

.. code-block:: text

   ci: mutant-proof passed in 453 s
   ci: bench-coverage passed in 624 s
   ci: ci-flow passed in 944 s
   ci: bench-mutants passed in 1080 s
   ci: atpg-cases passed in 167 s
   ci: all steps ended in 1156 s
   ci: 12 passed, 0 failed

Release 1.4
-----------

Release 1.4 adds a fifth step, ``eco1-function``: the sign-off's lock, design
and bench checks of the ECO's configuration on the patched copy, with the
order bench, and the order bench's bad-input run on release 1.3's RTL. Five
steps now run side by side (nine threads at most). Both runs below started
from a clean clone with an empty HOME on the 15-core machine.

=========  ==============================================  =========  =========  ================
Commit     Beside it                                       Steps (s)  Total      eco1-function
=========  ==============================================  =========  =========  ================
48a99eb    the ECO's sign-off and its test patterns         1,131      18.9 min   406 s
8463c63    release 1.3's sign-off                           869        14.5 min   395 s
=========  ==============================================  =========  =========  ================

``ci: 13 passed, 0 failed`` both times. The longest chain stays the flow step
and its followers (``ci-flow`` 993 s and 725 s), so the new step costs no
time where nine threads are free.

Release 1.5
-----------

Release 1.5 adds two steps, ``bist-accept-bad-input`` and
``reg-reset-bad-input``, of a second or two each. From a clean clone of commit
c9fe609 the run ended in 1,599 s with ``ci: 13 passed, 1
failed``: ``mutant-proof`` stopped at once, because its sequencer miter did not
connect the sequencer's new ``idle`` output. With the miter mended, a clean
clone of commit 928115e ran in 1,108 s (18.5 minutes) with ``ci: 14 passed, 0
failed``, beside the ECO's sign-off and test patterns, at a load of 20 to 38 on
15 cores. Its longest steps were ``bench-mutants`` (1,096 s) and ``ci-flow``
(925 s). ``reg-reset-bad-input`` came later and was run alone (``make
reg-reset-bad-input``), not in a whole CI run.

Release 1.6
-----------

Release 1.6 adds ``reg-reset-rdata-bad-input``, under a second. A clean clone
of commit 345aa51 ran in 1,228 s for the steps (20.5 minutes with the
installs) with ``ci: 16 passed, 0 failed``, beside the ECO's release sign-off
and its stuck-at and transition ATPG, at a load of 7 to 20 on 15 cores. The
longest steps were ``bench-mutants`` (1,228 s) and ``ci-flow`` (1,070 s).

What is open
------------

* The 20-minute aim is met with release 1.4's five steps by 1.1 minutes with
  the ECO's sign-off beside the run and by 5.5 minutes with release 1.3's.
  With release 1.3's four steps it was met by 0.7 minutes with part of a
  release run beside it, and by 3.5 minutes alone (a clean checkout of commit
  875a406: 988 s for the steps, 16.5 minutes in all, ``ci: 12 passed, 0
  failed``). A busier machine, or fewer than eight free threads,
  would take it over again. Earlier orders went from 56 to 35.5 and 25
  minutes here.
* The early run is the longest part of the flow step. It would end sooner
  with a job for each of its four SS runs, which the six-thread share does not
  leave while the mutant runs and a bench build go on.
* The lock check reads N/A in CI, as before, because no copy of the locked
  files lies beside the clone.
