Runs of make signoff
====================

Each section records one ``make signoff`` run of a release or a release
candidate, the newest first.

Release 1.1.2: make signoff of 97a207e
--------------------------------------

This is the run that signs release 1.1.2 off: the register crossing's mend
with the tops of A0, B0 and the grade laid out again on it
(``runs/crossing.rst``, a0-15, b0-3 and g-5).

``make signoff SIGNOFF_RUN_ARGS=--record`` ran in the working checkout of
97a207e, on the build folder in which every level had been built from the
committed files on the same machine that day, so its build step rebuilt
nothing. It started at 11:38:36 on 25 December 2026 and ended at 15:10:35, 3 h 32 min
in all, of which the lanes took 12,712 s, with
the tops' lane on 7 sign-off threads and the other on 8. For its first
16 minutes a clean rebuild of 97a207e (``make signoff-build`` in a fresh
clone with ``build/`` linked to a new, empty folder, at the lowest
scheduling priority) shared the machine, and a picture of the grade's top
was drawn. The rebuild's netlists, routed DEF, SPEF and final constraints
equal the signed-off build's byte for byte at every level of A0, B0 and the
grade, the slices' Liberty views and LEF too, and their GDS are equal record
for record apart from the date records.

``make signoff`` ended with "signoff: 27 passed, 0 failed". The others lane
passed all 17 of its steps: cle_slice.13 (1,935 s), cle_slice_b0.8 (1,862 s),
cle_slice_1200.7 (1,747 s) and ongole_cle_1200.6 (4,584 s), each SIGNOFF
PASS, the reset check, the reset, fill pair and mutant cases
(``case-fill-pair`` 371 s, ``case-fill-pair-level2`` 236 s,
``case-mutants`` 297 s), the targets checks of A0's levels, and the grade's
flat timing (setup +14.1 ps at SS, hold +3.5 ps at FF), scan checks and
targets checks (SLVT 0% and 24.0%, hold buffers 3.49% and 5.57%). The tops
lane passed all 10 of its steps: A0's scan checks and flat timing (setup
+9.6 ps, hold +10.9 ps), ongole_cle.10 (5,539 s) and ongole_cle_b0.8, each
SIGNOFF PASS, and B0's flat timing (setup +2.2 ps, hold +6.9 ps), scan
checks and targets checks (hold buffers 2.99% and 6.36%).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Other figures
   * - cle_slice.13
     - +18.2
     - +6.9
     - 59.1 mW, IR 0.22%
   * - ongole_cle.10
     - +9.0
     - +10.3
     - port registers 43.4 ps of 45.45, 486.4 mW
   * - cle_slice_b0.8
     - +18.7
     - +6.5
     - 21 instances changed
   * - ongole_cle_b0.8
     - +8.1
     - +6.0
     - 155 instances changed (0.37%)
   * - cle_slice_1200.7
     - +23.8
     - +8.9
     - 65.4 mW
   * - ongole_cle_1200.6
     - +10.8
     - +0.2
     - port registers 34.1 ps of 41.65, 539.1 mW, IR 1.28%

With ``--record`` every run wrote its figures to ``runs/signoff.csv``. A0's
and B0's equal those of 97e308b's runs, since their layouts did not change;
the grade's top's are those of its new layout. After the run, ``make
b0-note`` (with ``make b0-trial-slice b0-trial-top`` run first), ``make
grade-note``, ``make grade-physical-figures`` and ``make grade-image-top``
wrote the generated tables and the grade's picture from these runs, and
``make handoff`` wrote the views of all six levels.

The crossing's mend: make signoff of 97e308b
--------------------------------------------

This run judges the RTL of the register crossing's mend (2dc896a, e397f8a)
and the A0 and B0 tops laid out again on it (``runs/crossing.rst``). It is
not a release run: the grade's top is not closed on the mended RTL.

``make signoff SIGNOFF_GRADE_TOP= SIGNOFF_RUN_ARGS=--record`` ran in the
working checkout of 97e308b, on the build folder in which every level had
been built from the committed files on the same machine that day, so its
build step rebuilt nothing. It left the grade's top out and said so. It
started at 07:21 on 25 December 2026. The others lane passed all 13 of its
steps: cle_slice.12 (1,443 s), cle_slice_b0.7 (1,421 s) and
cle_slice_1200.6 (1,435 s), each SIGNOFF PASS, the reset check, the reset,
fill pair and mutant cases (``case-fill-pair-level2`` 211 s,
``case-mutants`` 294 s), and the targets and scan checks of A0's and the
grade's slices. The tops lane passed A0's scan checks and flat timing (setup
+9.6 ps at SS, hold +10.9 ps at FF) and ran ongole_cle.9, SIGNOFF PASS with
every check passed or not applicable (about 80 min, beside the B0 run
below).

B0's top did not run inside the lane. To land within the session, its
sign-off run was started by hand beside ongole_cle.9 with the command that
the lane gives it (``signoff run signoff/ongole_cle_b0.toml --record``, 8
threads, into ongole_cle_b0.7), and ``make signoff`` was stopped once
ongole_cle.9 had ended, before its lane reached B0. B0's flat timing (setup
+2.2 ps, hold +6.9 ps), scan checks of both levels and targets checks of
both levels were then run by hand with the lane's targets and settings, and
passed. A dry run (``make -n``) of the tops lane during the run rewrote the
lane's log files and tally; the verdicts above are read from each run's
``report.json`` and the checks' own logs.

ongole_cle_b0.7 ended in SIGNOFF PASS: setup +8.1 ps, hold +6.0 ps, 155 instances changed by
B0's ECO (0.37%), 486.4 mW. With ``--record`` the runs wrote their figures to
``runs/signoff.csv``: the slices' power moved by the new testbench's
activity (59.24 to 59.12 mW for cle_slice), and the tops' figures are those
of the new layouts.

Release 1.1.1: make signoff of baa2e8a
--------------------------------------

This is the run that signs release 1.1.1 off. Its candidate, baa2e8a,
changes ``case-fill-pair`` so that it passes when the proof of the edited
fill unit fails at either of the two assertions that the edit breaks, runs
both fill pair cases in CI, and keeps the pending list at ``tb/pending``. It
changes no RTL, constraint or layout script. ``make signoff
SIGNOFF_RUN_ARGS=--record`` ran from a fresh clone of baa2e8a, with
``build/`` linked to a new, empty folder, and no other work on the machine's
cores. It rebuilt A0, the 1.2 GHz grade and B0 from RTL to GDS with the
flow's fixed 8 threads and the ECO's 4 (9 min 54 s), then ran its two lanes
side by side, the tops' lane on 7 sign-off threads and the other on 8. It
started at 08:42:50 on 24 December 2026 and ended at 12:01:09, 3 h 18 min in all,
of which the lanes took 11,306 s.

It ended with ``signoff: 25 passed, 0 failed``. All six sign-off runs ended
in SIGNOFF PASS with 34 checks each (signoff 1.6d): cle_slice.11,
ongole_cle.8, cle_slice_b0.6, ongole_cle_b0.6, cle_slice_1200.5 and
ongole_cle_1200.5. With ``--record`` they left ``runs/signoff.csv``
unchanged, so every recorded figure equals 69e8974's. Sign-off times: slice
runs 1,361 s, 1,500 s and 1,473 s, tops 5,017 s (A0), 4,866 s (B0) and
4,410 s (grade). ``case-fill-pair`` passed in 23 s (the proof failed at line
212), ``case-fill-pair-level2`` in 72 s (line 317), ``case-mutants`` in
259 s, and the flat timing, scan, reset and targets checks of A0, B0 and
the grade passed.

Once the build stood, the routed DEF, netlist and SPEF of every level were
compared with those in the build folder of the make signoff run of 69e8974,
which is back on this machine: base, b0, g1200 and g1200e of the slice and
the top, and the grade top's g1200v SPEF, 25 files in all. Each is byte for
byte equal to 69e8974's (``cmp``).

Fill pair cases on the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the make signoff run, ``make case-fill-pair`` and ``make
case-fill-pair-level2`` ran 10 times each on baa2e8a in the session's
checkout, 14 at a time on the idle machine, each in a case folder of its
own. Every run passed.

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Reported line 212 (pair assertion of the generate loop)
     - Reported line 317 (level 2 assertion)
     - Wall time
   * - ``case-fill-pair``
     - 10, all passed
     - 5
     - 5
     - 12 to 273 s
   * - ``case-fill-pair-level2``
     - 10, all passed
     - not in its proof
     - 10
     - 90 to 243 s

In the same batch the changed case was given two other edits with
``FILL_PAIR_EDIT``. On ``fill_pair_comment``, which rewords one comment and
leaves the unit as it is, the proof passed in 2 s and the case failed
("passed a bad input"). On ``fill_pair_third_assertion``, which makes the
assertion on successive level 2 pixels (line 319) fail at the first one,
the proof failed at line 319 after 47 s and the case failed ("failed at
another assertion"). The cause of the two outcomes is in
``doc/design_review.rst``, G-10.

CI of baa2e8a (``.ci/run``) from a fresh clone with an empty build folder
passed its 15 steps in 780 s on the idle machine, before the make signoff
run. ``case-fill-pairs``, the two cases side by side on the checks lane's
two threads, took 193 s and reported line 212, and the lane ended 4 min 41 s
before the bench lane (563 s and 216 s), which sets the time.

Release 1.1: make signoff of 69e8974
------------------------------------

This is the run that signs release 1.1 off. ``make signoff
SIGNOFF_RUN_ARGS=--record`` ran from a fresh clone of commit 69e8974, with
``build/`` linked to a new, empty folder. It rebuilt A0, the 1.2 GHz grade
and B0 from RTL to GDS with the flow's fixed 8 threads and the ECO's 4
(10 min 9 s), then ran its two lanes side by side, the tops' lane on 7
sign-off threads and the other on 8, each top's run waiting for its
slice's. It started at 03:48:37 on 24 December 2026 and ended at 07:23:34,
3 h 35 min in all, of which the lanes took 12,288 s. Besides it, the
machine ran a few single-threaded proofs of the fill unit and two timing
sessions of up to 3 threads in the last hour of the lanes.

It ended with ``signoff: 25 passed, 0 failed``. All six sign-off runs ended
in SIGNOFF PASS: cle_slice.10, ongole_cle.7, cle_slice_b0.5 and
ongole_cle_b0.5 wrote figures equal to ``runs/signoff.csv``, so A0 and B0
stand exactly as released in 1.0.1, and the grade's runs cle_slice_1200.4
and ongole_cle_1200.4 wrote figures equal to those of cle_slice_1200.3 and
ongole_cle_1200.3 except the top's power (536.983 against 536.984 mW). The
grade's routed top is byte-identical (DEF) to the one judged in trial
g1200-eco-14 (``runs/g1200.rst``).

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Result
     - Wall time
   * - ``make check-scan``, slice and top (A0)
     - tops
     - pass
     - 2 s and 7 s
   * - ``make check-flat-timing`` (A0)
     - tops
     - pass, 4 sessions
     - 59 s
   * - ``signoff run signoff/cle_slice.toml`` (cle_slice.10)
     - others
     - SIGNOFF PASS, 28 checks
     - 1,553 s
   * - ``signoff run signoff/ongole_cle.toml`` (ongole_cle.7), after the
       slice's run
     - tops
     - SIGNOFF PASS, 29 checks
     - 5,504 s
   * - ``signoff run signoff/cle_slice_b0.toml`` (cle_slice_b0.5)
     - others
     - SIGNOFF PASS, 29 checks
     - 1,679 s
   * - ``signoff run signoff/ongole_cle_b0.toml`` (ongole_cle_b0.5)
     - tops
     - SIGNOFF PASS, 30 checks
     - 5,172 s
   * - ``make check-flat-timing`` and ``make check-scan`` (B0)
     - tops
     - pass
     - 38 s, 1 s and 4 s
   * - ``signoff run signoff/cle_slice_1200.toml`` (cle_slice_1200.4)
     - others
     - SIGNOFF PASS, 29 checks
     - 1,604 s
   * - ``signoff run signoff/ongole_cle_1200.toml`` (ongole_cle_1200.4),
       after the slice's run
     - others
     - SIGNOFF PASS, 30 checks
     - 5,001 s
   * - ``make check-reset``, ``case-reset``, ``prove-fill-pair``
     - others
     - pass
     - 1 s, 4 s, 1 s
   * - ``make case-fill-pair``
     - others
     - pass: the proof failed at the level 2 assertion (step 226)
     - 132 s
   * - ``make case-fill-pair-level2``
     - others
     - pass: the proof failed at the level 2 assertion
     - 96 s
   * - ``make -j3 case-mutants SIGNOFF_CORES=4``
     - others
     - 3 cases, each failing as expected
     - 269 s
   * - ``make check-targets``, slice and top (A0; grade)
     - others
     - pass
     - 0 to 1 s each
   * - ``make check-flat-timing`` (grade)
     - others
     - pass: setup +2.59 ps at SS, hold +9.13 ps at FF
     - 46 s
   * - ``make check-scan``, slice and top (grade)
     - others
     - pass
     - 1 s and 4 s

``case-fill-pair`` passed in this run, but its result is not stable on this
machine. Its proof looks for any counterexample to all of the fill unit's
assertions, and the edit breaks two of them; which one the engine reports
varies from run to run of the same input. Of six runs on this machine it
reported the level 2 assertion that the case names three times (this run
and two of three reruns of 69e8974 in the session's checkout) and the
generate loop's pair assertion (``cle_fill.sv`` line 212) three times (the
make signoff run of b85ab9d, its rerun, and one rerun of 69e8974).
``case-fill-pair-level2`` proves the same edit with the loop's assertion
taken out and reported the level 2 assertion in all five of its runs (this
one, one alone before it and three reruns); on the unedited unit the same
proof passes, so that case fails on a unit that the edit does not reach
(``doc/design_review.rst``, G-10).

After the run, ``make handoff`` on the clone's build failed for the grade's
top: its mode constraints named the slice's views of the variant g1200,
which the clean build no longer writes, and its final SDC was not copied
into the closing ECO's folder. Commits 0278890 and e0d050f mend both. On
e0d050f in the same clone, ``make grade-eco-views-top grade-eco-sdc-top``
ran the grade top's stages from the port swaps' hold pass onward again: the
routed DEF, netlist and SPEF equal those of 69e8974 byte for byte (the GDS
differs in the dates it carries), and ``make handoff`` wrote all six levels,
13 to 15 files each with their manifests.

Release 1.1 candidate: make signoff of b85ab9d
----------------------------------------------

``make signoff SIGNOFF_RUN_ARGS=--record`` ran from a fresh clone of commit
b85ab9d, with ``build/`` linked to a new, empty folder, on a machine that had
not built the design before. It rebuilt A0, the 1.2 GHz grade and B0 from RTL
to GDS with the flow's fixed 8 threads (9 min 14 s), then ran its two lanes
side by side, the tops' lane on 7 sign-off threads and the other on 8, each
top's run waiting for its slice's. It started at 23:07:20 on 23 December 2026
and ended at 02:16:48, 3 h 9 min in all, of which the lanes took 10,814 s.
No other work ran on the machine's cores, except short timing sessions of
the grade's top and the slice ECO below, each on up to 4 threads.

It ended with ``signoff: 20 passed, 4 failed: signoff-run-cle_slice_1200
signoff-run-ongole_cle_1200 case-fill-pair check-flat-timing``. Every step of
A0 and B0 passed, and their four sign-off runs, cle_slice.9, ongole_cle.6,
cle_slice_b0.4 and ongole_cle_b0.4, wrote figures byte for byte equal to the
committed ``runs/signoff.csv``, so A0 and B0 stand exactly as released in
1.0.1.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Result
     - Wall time
   * - ``make check-scan``, slice and top (A0)
     - tops
     - pass
     - 1 s and 5 s
   * - ``make check-flat-timing`` (A0)
     - tops
     - pass, 4 sessions
     - 41 s
   * - ``signoff run signoff/cle_slice.toml`` (cle_slice.9)
     - others
     - SIGNOFF PASS, 28 checks
     - 1,337 s
   * - ``signoff run signoff/ongole_cle.toml`` (ongole_cle.6), after the
       slice's run
     - tops
     - SIGNOFF PASS, 29 checks
     - 4,647 s
   * - ``signoff run signoff/cle_slice_b0.toml`` (cle_slice_b0.4)
     - others
     - SIGNOFF PASS, 29 checks
     - 1,402 s
   * - ``signoff run signoff/ongole_cle_b0.toml`` (ongole_cle_b0.4)
     - tops
     - SIGNOFF PASS, 30 checks
     - 4,779 s
   * - ``make check-flat-timing`` and ``make check-scan`` (B0)
     - tops
     - pass
     - 44 s, 1 s and 5 s
   * - ``signoff run signoff/cle_slice_1200.toml`` (cle_slice_1200.2)
     - others
     - SIGNOFF FAIL: electrical, 28 checks passed
     - 1,249 s
   * - ``signoff run signoff/ongole_cle_1200.toml`` (ongole_cle_1200.2)
     - others
     - stopped after 1,689 s, since its levels check needs a passing slice
       run
     - 1,689 s
   * - ``make check-reset``, ``case-reset``, ``prove-fill-pair``
     - others
     - pass
     - 1 s, 3 s, 1 s
   * - ``make case-fill-pair``
     - others
     - FAILED: the proof failed at another assertion than the case names
     - 154 s
   * - ``make -j3 case-mutants SIGNOFF_CORES=4``
     - others
     - 3 cases, each failing as expected
     - 231 s
   * - ``make check-targets``, slice and top (A0; grade)
     - others
     - pass
     - 1 s each
   * - ``make check-flat-timing`` (grade)
     - others
     - FAILED: setup -1.20 ps at SS on 2 ends
     - 45 s
   * - ``make check-scan``, slice and top (grade)
     - others
     - pass
     - 2 s and 4 s

The grade's slice run failed electrical on one net 0.5 ps over the 120 ps
transition limit, which the slice's closing ECO of commit a24dbc5 mends
(``runs/g1200.rst``). ``case-fill-pair`` failed the same way when run again
alone: the edited fill unit breaks both the pair assertion of
``cle_fill.sv`` line 212 and the level 2 assertion that the case names, and
this machine's proof engine reports the first, where 1.0.1's run reported
the second. Both misses stood in the pending list, then kept in
``signoff/pending`` (``tb/pending`` from release 1.1.1 on).

After the run, on commit a24dbc5 in the session's own checkout (whose
build the same targets had made; the grade's routed DEFs equal the clone's,
and the top's rebuilt on the closed slice's views is byte-identical),
``signoff run signoff/cle_slice_1200.toml -j 8 --record`` (cle_slice_1200.3)
and then ``signoff run signoff/ongole_cle_1200.toml -j 8 --record``
(ongole_cle_1200.3) ran beside the B0 top's run of the lanes. Both ended
in SIGNOFF PASS (29 and 30 checks, 1,294 s and 4,228 s), and the top's
levels check passed on the slice's run. ``make check-scan`` and ``make
check-targets`` passed on both closed grade levels; ``make
check-flat-timing`` of the grade still fails, by 1.20 ps at SS on two
feature inputs (``runs/g1200.rst``).

So in this candidate all six configurations reached SIGNOFF PASS, A0's and
B0's in the make signoff run itself and the grade's in two runs after it
on the next commit, while two project checks fail: the grade's flat timing
and ``case-fill-pair``. Release 1.1 is not declared, and no single make
signoff run has yet passed every step.

Release 1.0.1: make signoff of 98ab6a5
--------------------------------------

This is the run that signs release 1.0.1 off. ``make signoff SIGNOFF_CORES=12
SIGNOFF_RUN_ARGS=--record`` ran from a fresh clone of commit 98ab6a5, with
``build/`` linked to a new, empty folder, and rebuilt both levels from RTL to
GDS, A0 and then B0, with the flow's fixed 8 threads, the ECO's 4 and
sign-off on 12. It started at 09:01:30 on 23 December 2026 and ended at
13:50:03, 4 h 49 min in all.
Its four sign-off runs are named cle_slice.8, ongole_cle.5, cle_slice_b0.3
and ongole_cle_b0.3 in ``runs/index.rst``.

An earlier start, from commit 2db06d8, whose tree differs from 98ab6a5's
only in ``tools/README.rst``, passed every A0 step and the slice's B0
sign-off run, and was cut off by a machine restart during the B0 top's
sign-off run. It is not counted, and this run repeats it whole.

From 11:11:22 to 11:19:52 a rebuild of 1.0's layout (commit 5253e14, eight
threads at a lower priority) ran beside it, during ``case-mutants``,
``check-flat-timing``, ``check-targets`` and the two ECO steps, so the wall
times of those steps are longer than on an idle machine. The sign-off runs
took longer than in 1.0's run, the tops' most of all: each top run ends when
its DRC does (at 5,497 s of the A0 top's 5,507 s). Nothing else ran beside
the sign-off runs.

Steps
~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - Synthesis, slice and top
     - built
     - 17 s
   * - Slice layout to GDS, and its views
     - built
     - 146 s
   * - Top layout to GDS
     - built
     - 216 s
   * - ``signoff run signoff/cle_slice.toml``
     - SIGNOFF PASS, 28 checks
     - 1,615 s
   * - ``signoff run signoff/ongole_cle.toml``
     - SIGNOFF PASS, 29 checks
     - 5,507 s
   * - ``make check-scan``, slice and top (A0, routed databases)
     - pass, 4 and 5 chains
     - 3 s and 8 s
   * - ``make check-reset``
     - pass
     - 1 s
   * - ``make case-reset``
     - 4 cases, each failing as expected
     - 4 s
   * - ``make prove-fill-pair``
     - proved
     - 3 s
   * - ``make case-fill-pair``
     - 1 case, the proof failing as expected
     - 232 s
   * - ``make -j3 case-mutants SIGNOFF_CORES=4``
     - 3 cases, each failing as expected
     - 390 s
   * - ``make check-flat-timing`` (A0, func and shift at SS and FF)
     - pass, 4 sessions
     - 72 s
   * - ``make check-targets``, slice and top
     - pass, 3 checks each
     - 1 s each
   * - B0 ECO of the slice (``b0-slice``)
     - built, 21 instances changed
     - 48 s
   * - B0 ECO of the top (``b0-top``)
     - built, 47 instances changed
     - 89 s
   * - ``signoff run signoff/cle_slice_b0.toml``
     - SIGNOFF PASS, 29 checks
     - 1,998 s
   * - ``signoff run signoff/ongole_cle_b0.toml``
     - SIGNOFF PASS, 30 checks
     - 6,878 s
   * - ``make check-flat-timing`` (B0)
     - pass, 4 sessions
     - 73 s
   * - ``make check-scan``, slice and top (B0, routed databases)
     - pass, 4 and 5 chains
     - 3 s and 8 s

Sign-off reports
~~~~~~~~~~~~~~~~

The last lines of each run's report:

.. code-block:: text

   cle_slice.8
   figures: bench_query_cycles=52 bench_latency_cycles=23 synth_cells=21349 die_area_um2=33580
     core_area_um2=32790 cell_area_um2=4315.1 wire_length_um=3.3595e+05 power_mw=59.237
     period_ns=0.909 setup_slack_ns=0.018205 hold_slack_ns=0.006867 timed_endpoints=20190
     exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ongole_cle.5
   figures: bench_query_cycles=52 bench_latency_cycles=23 synth_cells=22485 die_area_um2=3.6887e+05
     core_area_um2=3.652e+05 cell_area_um2=5839.7 wire_length_um=6.0508e+05 power_mw=486.96
     period_ns=0.909 setup_slack_ns=0.012858 hold_slack_ns=0.013395 timed_endpoints=31248
     exceptions=10 excepted_endpoints=1876 max_delays_ns=13.409 multicycles=3
   SIGNOFF PASS ongole_cle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   cle_slice_b0.3
   figures: bench_query_cycles=52 bench_latency_cycles=23 synth_cells=21349 die_area_um2=33580
     core_area_um2=32790 cell_area_um2=4315.8 wire_length_um=3.3597e+05 power_mw=59.239
     period_ns=0.909 setup_slack_ns=0.018716 hold_slack_ns=0.006476 timed_endpoints=20190
     exceptions=2 excepted_endpoints=0 b0_changed_cells=21 b0_changed_pct=0.070595
   SIGNOFF PASS cle_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   ongole_cle_b0.3
   figures: bench_query_cycles=52 bench_latency_cycles=23 synth_cells=22485 die_area_um2=3.6887e+05
     core_area_um2=3.652e+05 cell_area_um2=5840.4 wire_length_um=6.0508e+05 power_mw=486.97
     period_ns=0.909 setup_slack_ns=0.012894 hold_slack_ns=0.009334 timed_endpoints=31248
     exceptions=10 excepted_endpoints=1876 max_delays_ns=13.409 multicycles=3 b0_changed_cells=47
     b0_changed_pct=0.11744
   SIGNOFF PASS ongole_cle_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The run ended with ``signoff: 19 passed, 0 failed:``.

The mutant checks name the same survivors as 1.0's runs, less the slice's
mutant 102. The slice's run
caught 29 of 30 (96.7%) and every control mutant (100%, against 95.0% in
1.0): mutant 102 (``ps_valid`` without its reset) now fails the bench at the
top's ``g_reset_check`` assertion. Its one survivor is mutant 9, which no
input reaches (``doc/design_review.rst``). The top's run still lists mutants
5, 11, 12, 14 and 103 (86.7% and 95.0%), because its mutants are built from
the RTL without its assertions and judged by the bench alone; the cases
above apply each of them to the RTL and show the test that kills it failing.

With ``--record`` the record check is not applicable and each run writes its
figures to ``runs/signoff.csv``. The file came out byte for byte equal to the
committed one, so every recorded figure equals that of 1.0's runs.

Equality with 1.0
~~~~~~~~~~~~~~~~~

After the run, the build folder was compared file by file with the rebuild
of commit 5253e14 named above (``make signoff-build b0-slice b0-top`` in a
fresh clone with its own empty build folder). Both synthesis netlists, every
database of the layout flow from synthesis to ``6_final.odb``, and the routed
DEF, netlist, SPEF and SDC of both levels in both steppings are byte-identical,
as are the slice's abstract and its three timing views in both steppings. The
four final GDS files differ only in the dates of their library and structure
records: a comparison with those dates set to zero found every record equal,
and it reported a difference on a copy with one byte changed.

After the run
~~~~~~~~~~~~~

``make handoff`` on the same build folder, and on the rebuild of 5253e14,
wrote 13 files a level for A0 and 15 for B0 in 105 s each. Every view is
byte-identical between the two (GDS up to dates, by the comparison above).
The manifests differ in the commit that they name, in the flow stamps, whose
settings hold the clone's path, and in the GDS checksums, and the B0 change
lists in the two paths that they print.

``.ci/run`` from a fresh clone of 98ab6a5 with an empty build folder then
passed its 13 steps in 1,304 s, over the aim of 20 minutes. Its slice lane
ended last, with the equivalence at 1,203 s against 531 s in 1.0's CI run,
and the two hand-off builds ran beside that lane's last five minutes on
free cores.

Release 1.0: make signoff of 5253e14
------------------------------------

This is the run that signed release 1.0 off. ``make signoff SIGNOFF_CORES=12
SIGNOFF_RUN_ARGS=--record`` ran from a fresh clone of commit 5253e14, with
``build/`` linked to a new, empty folder, and rebuilt both levels from RTL to
GDS, A0 and then B0, with the flow's fixed 8 threads and sign-off on 12. It
started at 23:45:41 and ended at 02:04:36, 2 h 19 min in all. Its four
sign-off runs are named cle_slice.7, ongole_cle.4, cle_slice_b0.2 and
ongole_cle_b0.2 in ``runs/index.rst``.

Three earlier starts were stopped. The first two ran from commits that later
changes to the testbench and to the tool settings left behind. The third, of
2fac5d2, failed the top's design check with 14 testbench runs against a
limit of 12, and commit 5253e14 dropped two of the three runs at 10 ns.

Steps
~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - Synthesis, slice and top
     - built
     - 7 s
   * - Slice layout to GDS, and its views
     - built
     - 71 s
   * - Top layout to GDS
     - built
     - 117 s
   * - ``signoff run signoff/cle_slice.toml``
     - SIGNOFF PASS, 28 checks
     - 1,006 s
   * - ``signoff run signoff/ongole_cle.toml``
     - SIGNOFF PASS, 29 checks
     - 2,804 s
   * - ``make check-scan``, slice and top (placed databases)
     - pass, 4 and 5 chains
     - 2 s and 6 s
   * - ``make check-reset``
     - pass
     - 1 s
   * - ``make check-flat-timing`` (A0, func and shift at SS and FF)
     - pass, 4 sessions
     - 36 s
   * - ``make check-targets``, slice and top
     - pass, 3 checks each
     - 1 s
   * - B0 ECO of the slice (``b0-slice``)
     - built, 21 instances changed
     - 27 s
   * - B0 ECO of the top (``b0-top``)
     - built, 47 instances changed
     - 47 s
   * - ``signoff run signoff/cle_slice_b0.toml``
     - SIGNOFF PASS, 29 checks
     - 1,176 s
   * - ``signoff run signoff/ongole_cle_b0.toml``
     - SIGNOFF PASS, 30 checks
     - 3,004 s
   * - ``make check-flat-timing`` (B0)
     - pass, 4 sessions
     - 30 s

The sign-off runs take all but four minutes of the total, and the top's
DRC is the longest part of its runs. Run one after another, the whole fits
well inside a session, so no steps were run side by side.

Sign-off reports
~~~~~~~~~~~~~~~~

The last lines of each run's report:

.. code-block:: text

   cle_slice.7
   figures: bench_query_cycles=52 bench_latency_cycles=23 synth_cells=21349 die_area_um2=33580
     core_area_um2=32790 cell_area_um2=4315.1 wire_length_um=3.3595e+05 power_mw=59.237
     period_ns=0.909 setup_slack_ns=0.018205 hold_slack_ns=0.006867 timed_endpoints=20190
     exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ongole_cle.4
   figures: bench_query_cycles=52 bench_latency_cycles=23 synth_cells=22485 die_area_um2=3.6887e+05
     core_area_um2=3.652e+05 cell_area_um2=5839.7 wire_length_um=6.0508e+05 power_mw=486.96
     period_ns=0.909 setup_slack_ns=0.012858 hold_slack_ns=0.013395 timed_endpoints=31248
     exceptions=10 excepted_endpoints=1876 max_delays_ns=13.409 multicycles=3
   SIGNOFF PASS ongole_cle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   cle_slice_b0.2
   figures: bench_query_cycles=52 bench_latency_cycles=23 synth_cells=21349 die_area_um2=33580
     core_area_um2=32790 cell_area_um2=4315.8 wire_length_um=3.3597e+05 power_mw=59.239
     period_ns=0.909 setup_slack_ns=0.018716 hold_slack_ns=0.006476 timed_endpoints=20190
     exceptions=2 excepted_endpoints=0 b0_changed_cells=21 b0_changed_pct=0.070595
   SIGNOFF PASS cle_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   ongole_cle_b0.2
   figures: bench_query_cycles=52 bench_latency_cycles=23 synth_cells=22485 die_area_um2=3.6887e+05
     core_area_um2=3.652e+05 cell_area_um2=5840.4 wire_length_um=6.0508e+05 power_mw=486.97
     period_ns=0.909 setup_slack_ns=0.012894 hold_slack_ns=0.009334 timed_endpoints=31248
     exceptions=10 excepted_endpoints=1876 max_delays_ns=13.409 multicycles=3
     b0_changed_cells=47 b0_changed_pct=0.11744
   SIGNOFF PASS ongole_cle_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The run ended with ``signoff: 13 passed, 0 failed``.

With ``--record`` the record check is not applicable and each run writes its
figures to ``runs/signoff.csv``. The file came out byte for byte equal to the
committed one, so every recorded figure equals that of the earlier runs
cle_slice.6, ongole_cle.3, cle_slice_b0.1 and ongole_cle_b0.1. The routed DEF and
netlist of both levels in both steppings, and A0's SPEF, are byte-identical to
those of the earlier sessions' builds. The GDS files differ only in the dates that they carry.

Project checks
~~~~~~~~~~~~~~

Every project check that ``make signoff`` calls passed. The flat timing of
the top with all eight slices gave setup +17.5 ps at SS and hold +10.9 ps at
FF in A0, and setup +17.1 ps and hold +6.9 ps (10 ps of hold uncertainty) in B0. The targets check gave 47.8% slice
utilization, a widest channel of 10.368 um, no SLVT cell, and hold buffers of
2.99% of the slice's cell area and 6.64% of the top's.

In this run the scan check read the placed databases, as CI does. Run by the
same target on the routed databases of both steppings afterwards, it passed
for all four (4 chains in the slice, 5 at the top), and ``make signoff`` now
runs it there (commit 6c0305f).

After the run
~~~~~~~~~~~~~

On the same build folder, ``make handoff`` wrote 13 files a level for A0 and
15 for B0, each folder with its manifest (the views in 55 s, and again from a
clean working tree at commit 100a99e in 8 s), ``make physical-figures`` wrote ``doc/physical_figures.rst``
from cle_slice.7 and ongole_cle.4, and ``make b0-note`` wrote
``doc/b0_changes_list.rst`` from the four runs, after ``make b0-trial-slice
b0-trial-top`` had written the trial reports that it reads (B0's constraints
on A0's databases, which ``make signoff`` does not run). The figures of both
tables equal those from the earlier runs, and only the run names changed. Commits after 5253e14 change
documents, generated tables, the physical figures script and the scan step of
``make signoff``. None changes the RTL, the testbench, the constraints, the
layout scripts or the sign-off configurations.

On the idle machine after the run, ``.ci/run`` from a fresh clone of 6c0305f
with an empty build folder passed its 12 steps in 572 s.
