Ongole-CLE B0 changes
=====================

B0 is the second stepping of Ongole-CLE. It is an ECO on A0's routed slice
(``cle_slice``) and top (``ongole_cle``) that closes both levels under 10 ps of
hold uncertainty and a 120 ps transition limit on every pin, where A0 was closed
under 6 ps and 160 ps. Setup uncertainty stays at A0's 27 ps. The ECO only adds
buffers and resizes cells in their A0 places, so you integrate B0 as you
integrated A0, with B0's views and constraints (``eco/cle_slice_b0.sdc`` and
``eco/ongole_cle_b0.sdc``, which read A0's from ``constraints/``). ``make
handoff-b0`` collects them under ``build/handoff/B0``, together with each
level's ECO report as ``LEVEL_b0_changes.txt``.

The tables in this note are written by ``make b0-note`` into
``doc/b0_changes_list.rst`` from the ECO's reports, the A0 and B0 netlists and
the sign-off runs below. Do not edit them by hand.

.. include:: b0_changes_list.rst
   :start-after: .. b0-note runs begins
   :end-before: .. b0-note runs ends

What stays as in A0
-------------------

Each B0 sign-off configuration (``signoff/cle_slice_b0.toml`` and
``signoff/ongole_cle_b0.toml``) compares its level with A0's routed DEF in its
``[frozen]`` section. An ECO that changes any of the items below fails sign-off.

.. list-table:: Items of the [frozen] section
   :header-rows: 1
   :widths: 20 80

   * - Item
     - What stays as in A0
   * - ``logic``
     - The function of the netlist. Buffers, sizes and inverter pairs aside,
       the logic is A0's, and every register keeps its name.
   * - ``ports``
     - The level's ports.
   * - ``pins``
     - The pins and their places on the outline.
   * - ``pin_order``
     - The order of the pins along each edge.
   * - ``outline``
     - The outline of the floorplan.
   * - ``clock_tree``
     - The tree's cells, their places and the clock driver of every sink. No
       flop is added, and no clock cell is resized or moved.
   * - ``placement``
     - Every A0 cell keeps its place and none is removed. This holds the
       slice's eight SRAM banks and the top's eight slices where A0 placed
       them. A resized cell keeps its A0 place too.

The B0 runs judged the items as follows. The last two rows are not part of
``[frozen]``. The first compares the RTL and synthesized netlist that each B0
run read with those of the A0 run, and the second is the B0 run's equivalence
check of the layout netlist against the synthesized one.

.. include:: b0_changes_list.rst
   :start-after: .. b0-note frozen begins
   :end-before: .. b0-note frozen ends

Cells that the ECO changed
--------------------------

The ECO repairs transition on data nets first, by buffering and resizing, and
then hold, with setup kept met. It touches no clock net, and it moves and
removes no A0 cell. A resized cell that would no longer fit in its A0 place
takes its A0 cell back, and its net is repaired another way. The counts come
from each level's ``b0_eco.txt``.

.. include:: b0_changes_list.rst
   :start-after: .. b0-note counts begins
   :end-before: .. b0-note counts ends

The instance tables are the difference between the A0 and B0 netlists
(``6_final.v``), and ``make b0-note`` checks it against the names in
``b0_eco.txt``. Nets are those of the B0 netlist. Where a new buffer now sits
between a resized cell and its load, the cell's A0 output net is given as well.
The Port column names the level's port that a changed cell connects to.

At the top, several changed cells are port buffers. They are input buffers of
``qry_data`` bits and the drivers of ``corr_data`` bits, and two ``corr_data``
outputs are now driven by a new buffer. These ports present a different load
or drive than in A0, so time the SoC around them with B0's netlist and SPEF.

.. include:: b0_changes_list.rst
   :start-after: .. b0-note instances begins
   :end-before: .. b0-note instances ends

Timing and transition
---------------------

Each level's table gives the worst setup slack at SS, the worst hold slack at
FF (each the worst of the func and shift modes) and the pins over the
transition limit at both corners. A0's sign-off run is timed with A0's
constraints, so its hold slack and transition count are measured against the
looser A0 figures. The trial times A0's database with B0's constraints and
counts what the ECO has to repair, and the check times the B0 database the
same way after the ECO. Both use the flow's SPEF, one corner a session, and
report no worst transition. The sign-off runs extract their own parasitics, so
their figures differ slightly from those of the trial and the check.

.. include:: b0_changes_list.rst
   :start-after: .. b0-note figures begins
   :end-before: .. b0-note figures ends

Rebuilding B0
-------------

The targets of ``eco/eco.mk`` build B0 from A0's routed results in
``build/flow/LEVEL/results/asap7/LEVEL/base``, which they only read, and write
every B0 result to the ``b0`` folder beside them. A stage runs again only when
the content of its inputs or its settings change. Its stamp,
``build/flow/LEVEL/stamps/b0_STAGE``, holds their checksum. The trials are not
needed for the ECO, and ``make b0-top`` runs the slice's stages first.

.. list-table:: B0 targets, in order
   :header-rows: 1
   :widths: 22 36 42

   * - Target
     - Reads
     - Writes
   * - ``make b0-trial-slice``
     - The A0 slice's ``6_final.odb`` and ``6_final.spef``,
       ``eco/cle_slice_b0.sdc``
     - ``b0_trial_slow.txt`` and ``b0_trial_fast.txt``
   * - ``make b0-slice``
     - The same, and ``eco/b0_eco.tcl``
     - ``b0_eco.txt``, ``b0_eco.def`` and ``6_1_fill.odb``, then
       ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.sdc`` and ``.gds``,
       then ``b0_check_slow.txt`` and ``b0_check_fast.txt`` of the new
       database
   * - ``make b0-views-slice``
     - The B0 slice's ``6_final`` results
     - ``cle_slice.lef`` and the slice's Liberty at the slow, typical and
       fast corners
   * - ``make b0-trial-top``
     - The A0 top's ``6_final.odb`` and ``6_final.spef``,
       ``eco/ongole_cle_b0.sdc`` and the B0 slice's views
     - The top's trial reports
   * - ``make b0-top``
     - The same, ``eco/b0_eco.tcl`` and the B0 slice's GDS
     - The files of ``make b0-slice`` for the top, with the slice's GDS
       merged
   * - ``make signoff-run-cle_slice_b0``, ``make signoff-run-ongole_cle_b0``
     - The B0 results, and A0's DEF for ``[frozen]``
     - ``build/signoff/cle_slice_b0`` and ``build/signoff/ongole_cle_b0``
   * - ``make b0-note``
     - The ECO's reports, both netlists and DEFs, the runs of both steppings
       and ``signoff/*_b0.toml``
     - ``doc/b0_changes_list.rst``

``make b0-note`` reads the runs named by ``B0_NOTE_SLICE_A0_RUN``,
``B0_NOTE_SLICE_B0_RUN``, ``B0_NOTE_TOP_A0_RUN`` and ``B0_NOTE_TOP_B0_RUN``,
and the results folders named by ``B0_NOTE_SLICE_A0_RESULTS`` and its three
siblings. The runs default to the signed-off ones above. After ``make
signoff``, point them at its runs::

    make b0-note B0_NOTE_SLICE_A0_RUN=build/signoff/cle_slice \
        B0_NOTE_SLICE_B0_RUN=build/signoff/cle_slice_b0 \
        B0_NOTE_TOP_A0_RUN=build/signoff/ongole_cle \
        B0_NOTE_TOP_B0_RUN=build/signoff/ongole_cle_b0

The target fails and leaves the note as it was when an input is missing, a
line of a report cannot be parsed, the netlists disagree with ``b0_eco.txt``,
or a run did not judge the DEF in its results folder.
