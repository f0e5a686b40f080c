Releases
========

Each release of Ongole-CLE below names its release commit and the ``make
signoff`` run that signs it off, the newest first. ``runs/make_signoff.rst``
records those runs, and the README gives the figures of the current release.

Release 1.1.2: the register crossing's mend
-------------------------------------------

Release 1.1.2 mends the register crossing. An access after an abandoned
register handshake could complete on that handshake's acknowledge, so a read
returned another register's value and a write completed without acting. The
AHB-Lite interface now waits 16 ``hclk`` cycles after a fabric reset or a
core reset ends a waiting access, and then for the synchronized acknowledge
to be low. The register file takes a copy of the core reset that no timing
exception names, the exception from ``settled`` has a true reason and two
assertions, the flow keeps that exception through the scan swap, and ``make
signoff`` runs the targets check on B0 (``doc/design_review.rst``, R-1 to
R-5). The tops of A0, B0 and the 1.2 GHz grade were laid out again; the
slices did not change. The grade's top closes in the flow, with its capture
enables in the tile control's fence, a routed repair that closes every end
within reach and an SLVT share script, and no longer needs its closing ECO.

One ``make signoff SIGNOFF_RUN_ARGS=--record`` of commit 97a207e ended in
SIGNOFF PASS for cle_slice.13, ongole_cle.10, cle_slice_b0.8,
ongole_cle_b0.8, cle_slice_1200.7 and ongole_cle_1200.6, and every project
check that it calls passed (``runs/make_signoff.rst``). It ran on the build
folder of the working checkout; a clean rebuild of 97a207e on an empty build
folder gave byte-identical netlists, DEF, SPEF and constraints at every
level. The release commit is the one that adds this section; the commits
after 97a207e change documents, generated tables and the grade's picture
only. ``tb/pending`` holds only the derivative's rows, and CI (``.ci/run``)
of 97a207e passed its 15 steps in 864 s from a fresh clone.

* A0 and B0: the figures of ``runs/signoff.csv`` are those of the layouts of
  97e308b (A0 top setup +9.0 ps, hold +10.3 ps; B0 top +8.1 ps and +6.0 ps,
  155 instances changed, 0.37%).
* The grade's top, ongole_cle_1200.6: setup +10.8 ps and hold +0.2 ps in
  every mode and corner, port registers within 34.1 ps of the mean, 539 mW
  with its eight slices; flat timing setup +14.1 ps at SS and hold +3.5 ps
  at FF; 24.0% SLVT and hold buffers 5.57% of its cell area.

Release 1.1.1
-------------

Release 1.1.1 makes the verdict of ``make signoff`` repeatable. The proof
engine reports either of the two assertions that the fill pair edit breaks,
depending on the machine's load, and ``case-fill-pair`` now accepts both and
no other (``doc/design_review.rst``, G-10). CI runs both fill pair cases,
the pending list is kept at ``tb/pending``, where ``signoff lock`` compares
it, and the release history moved here from the README. No RTL, constraint
or layout script changed. One ``make signoff`` from a clean checkout of
baa2e8a, on an empty build folder, passed all 25 steps in 3 h 18 min with
SIGNOFF PASS for cle_slice.11, ongole_cle.8, cle_slice_b0.6,
ongole_cle_b0.6, cle_slice_1200.5 and ongole_cle_1200.5, and the routed DEF,
netlist and SPEF of every level equal 69e8974's byte for byte
(``runs/make_signoff.rst``). Commits after baa2e8a change documents only. The release commit
is 7b8cd30.

Release 1.1: the 1.2 GHz speed grade
------------------------------------

Release 1.1 adds a 1.2 GHz speed grade of both levels for the SoC's upper
bin: a third build beside A0 and B0, from the same RTL, in A0's outlines
with A0's pins and supply connections, closed on B0's hold uncertainty and
transition limit (``doc/specification.rst``, 1.2 GHz speed grade;
``doc/g1200_changes.rst``). A0 and B0 stay exactly as released in 1.0.1.
The release commit is f0ba4ed. The design is signed off at commit 69e8974:
one ``make signoff`` from a clean checkout of 69e8974, on an empty build
folder, ended in SIGNOFF PASS for all six configurations, cle_slice.10,
ongole_cle.7, cle_slice_b0.5, ongole_cle_b0.5, cle_slice_1200.4 and
ongole_cle_1200.4, and every project check that it calls passed (25 steps
in 3 h 35 min, ``runs/make_signoff.rst``). The pending list, then kept in
``signoff/pending``, was empty.
Two later commits mend ``make handoff`` for the grade's top, which failed
on the clean build of 69e8974 (0278890: its mode constraints read the
slice's views of the closed slice; e0d050f: its final SDC is copied with
the database). Rebuilt from e0d050f, the grade top's routed DEF, netlist and
SPEF equal 69e8974's byte for byte, and ``make handoff`` then wrote the
views of all six levels with their manifests. The other commits after
69e8974 change documents, generated tables and
``scripts/physical_figures.py`` only.

The grade's routed top after its closing ECO is drawn in
``doc/g1200_changes.rst``. CI (``.ci/run``) of bdb30fc from a fresh clone
with an empty build folder passed its 14 steps in 766 s on an idle machine,
the grade's bench (``ci-bench-1200``) among them. In release 1.1,
``case-fill-pair`` reported either of two assertions from run to run, and
failed in three of six runs (``doc/design_review.rst``, G-10).

* A0's and B0's four runs wrote figures equal to ``runs/signoff.csv``, and
  their scan, flat timing and targets checks passed.
* The grade's slice closes at 0.833 ns without SLVT, with its port budgets
  by group and a closing ECO of one buffer for a transition miss.
  cle_slice_1200.4: setup +23.8 ps, hold +8.9 ps, 65.4 mW.
* The grade's top closes with SLVT in its repairs, balanced scan chains,
  SLVT delay cells on the input ports' paths around a closing ECO (239
  cells added, 26 resized, none moved), and, last, a mix of threshold
  voltages over the chains of the seven input ports still short of setup
  (24 cells, no wire changed; ``runs/g1200.rst``, g1200-eco-14).
  ongole_cle_1200.4: setup +2.4 ps and hold +0.7 ps in every mode and
  corner, port registers within 34.1 ps of the mean, 537 mW with its eight
  slices.
* ``make check-flat-timing`` of the grade passes, setup +2.59 ps at SS and
  hold +9.13 ps at FF; ``make check-scan`` and ``make check-targets`` pass
  on both grade levels.
* The bench at 0.833 ns passes all 12 runs with 52 cycles a query and 23
  cycles of latency, so no RTL change was needed.

Release 1.0.1
-------------

Release 1.0.1, with steppings A0 and B0 at both levels, adds a test for
each of the seven mutants that survived the testbench in 1.0, and it changes
no RTL logic, no constraint, no layout script and nothing that the mutant
check draws. The release commit is c6e35ce. One ``make signoff`` from a
clean checkout of commit 98ab6a5 ended in SIGNOFF PASS for all four
configurations, cle_slice.8, ongole_cle.5, cle_slice_b0.3 and
ongole_cle_b0.3, and every project check that it calls passed, the new
cases among them (``runs/make_signoff.rst``). Commits after 98ab6a5 change
documents only. The pending list, then kept in ``signoff/pending``, was
empty.

The RTL gained assertions only. In that run, the synthesis netlists, every
database of the layout flow, the routed DEF, netlist, SPEF and SDC of both
levels in both steppings, and the slice's timing views and abstract are
byte-identical to those of a rebuild of 1.0's sign-off commit 5253e14
(``make signoff-build b0-slice b0-top``) in the same session, and the GDS
files differ only in the dates that they carry. Every figure of the
release therefore equals 1.0's, except the slice's mutant figure for control
logic.


New in 1.0.1, each of the seven survivors of 1.0's mutant check has a test
that fails on it, or a worked case that shows that no input reaches it
(``doc/design_review.rst``, DR-27). The four-state reset check requires
every one of the 844 clock gates to open in reset, which kills the three
gates without their reset term. Assertions on the slice's outputs through
its reset and on ``write_valid`` kill the two lost resets, and the slice's
own mutant check now catches the ``ps_valid`` one. The existing check of the
intake's copy of the lane schedule kills the ``pending_wait`` wrap in the
gaps runs. The fill unit's survivor changes no write, which two assertions
show, and ``make prove-fill-pair`` proves them for any inputs. Each is
applied to a copy of the RTL by a case of ``make signoff`` (``case-reset``,
``case-fill-pair``, ``case-mutants``).

CI at commit 98ab6a5, with ``prove-fill-pair`` as its 13th step (2 s),
passed in 1,304 s from an empty build folder, over the aim of 20 minutes.
Its longest lane, the slice's equivalence on two threads, took 1,203 s
against 531 s at 6c0305f, and the sign-off runs of the same session took 1.6
to 2.3 times as long as 1.0's, so the machine ran slower, while the steps
grew by 2 s.

Release 1.0
-----------

Release 1.0 (commit 7639748) was signed off by the make signoff run of
5253e14 (cle_slice.7, ongole_cle.4, cle_slice_b0.2, ongole_cle_b0.2). It
holds both levels of both steppings, with scan shift, four-state reset, flat
timing and targets, and the hand-off views of both steppings at both levels
(``make handoff``): GDS, abstract LEF, Liberty at SS, TT and FF, netlist,
SPEF at each corner, and SDC of each mode, with a manifest. The register
crossing is specified from 100 MHz to 1.1 GHz of core clock and tested at
10 ns. CI (``.ci/run``) passed its 12 steps in 9.5 minutes from an empty
build folder on an idle machine at commit 6c0305f.

RTL freeze
----------

The RTL is frozen. Later changes need a reason from a report, a review or a
failing test, and coverage runs in CI. At freeze the measured cell area is
4,315 um\ :sup:`2` for the slice (cle_slice.6) and 5,840 um\ :sup:`2` for the
top's own cells (ongole_cle.3). The slice's outline, from 48% utilization with
its eight macros, is 167.616 x 200.34 um (33,580 um\ :sup:`2` of die), and the
top's, eight slices in one row with the strips and the west end, is
1,445.688 x 255.15 um (368,867 um\ :sup:`2` of die).
