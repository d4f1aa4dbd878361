Hand-off views of both revisions
================================

The GPU top places the block ten times and takes its views at each drop, first
the base's and later the completion-timeout revision's, which must replace
them in the same outline and pins. Each revision's views are written from its
own final database, read back, and the revision's abstract and timing models
are compared with the base's. The tool commands behind each target are listed
in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it writes or checks
   * - ``make views``
     - the base's views in ``build/views`` from ``6_final.odb`` and
       ``6_final.gds`` of the base's results (``VIEWS_ODB`` names another
       copy, and the GDS is taken from beside it), then the read-back below
       and ``rls_initiator_views.sha256`` with the checksum of every view
   * - ``make views-timeout``
     - the same views of the revision in ``build/views_timeout``, from
       ``build/flow_timeout/results/asap7/rls_initiator/timeout/``
   * - ``make views-check``
     - the read-back of both folders, failing if either fails
   * - ``make views-bad``
     - six bad copies of the base's views, each of which must fail its check
       with its own fault
   * - ``make views-interchange``
     - the revision's abstract and timing models against the base's, into
       ``build/views_timeout/logs/interchange.log``
   * - ``make views-interchange-bad``
     - the same comparison on a bad copy, which must fail with its two faults

Each folder holds the abstract (``rls_initiator.lef``), the GDS as the flow
streamed it, the netlist without physical cells, a Liberty model and a SPEF
file for each of the slow, fast and typical corners, the full constraints of
the ``func`` and ``shift`` modes (``rls_initiator_func.sdc``,
``rls_initiator_shift.sdc``), and the database's instance count by master
(``rls_initiator_cells.txt``), which the GDS check reads. Nothing in these
folders is committed.

Constraints in a view session
-----------------------------

Both modes' constraints take their port budgets from the register nearest the
mean clock arrival, which the sign-off command's helper finds once
``::clock_tree_built`` is set. Up to run 23's views, the model sessions read
the constraints before any wire, so that the helper measured a clock tree without
wires. On run 23's database the mean ``core_clk`` arrival at SS was 217.3 ps
without wires and 340.7 ps on the extracted ones, and the handed-off
functional constraints tied every ``core_clk`` budget to
``u_rx_parser.g_entry[5].entry[344]``, whose clock arrives 5.6 ps after the
mean on the extracted wires (``cfg_clk``: ``u_cfg_slave.ar_held``, 1.1 ps
after).

The sessions now extract and read the wires first, then read the
constraints, and then read the SPEF again, because a load set after the
wires is timed wrongly until they are read once more. The timing models and
SPEF files are byte for byte those of run 23's views below their first line,
because the model's arcs do not depend on the port budgets. The slack that
each session records moved as follows (constraints without driving cells,
run 23's database).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS before / after (ps)
     - Hold WNS before / after (ps)
   * - slow
     - +9.6 / +9.6
     - +19.6 / +17.5
   * - fast
     - +133.5 / +135.8
     - +5.0 / +4.8
   * - typ
     - +94.0 / +96.3
     - +11.4 / +11.3

The fast corner's hold now reads +4.8 ps, the whole sign-off's figure on run
23.

The shift mode needs the same three things in a view session as the
functional mode: ``::clock_tree_built`` set before the constraints are read,
the extracted wires read before them, and the SPEF read again after them. It
also sources the sign-off command's helper by its installed path. It needs no
copy without driving cells, because no timing model is written in shift mode.
A shift-mode file is written beside the functional one, because the
integration notes send you to time shift flat at the top with the block's
netlist, SPEF and shift constraints, and the committed ``constraints/shift.sdc``
cannot be read there, because it chooses its reference registers from
whatever design the session holds. The written file names them, so it reads without the
helper.

Each mode's full constraints, driving cells included, are now written by a
session of their own on the slow corner's wires (``flow/views_constraints.tcl``).
Both modes tie their budgets to the same registers on run 23's database::

  reference register of core_clk: u_axi_slave_port.g_r_entry[3].beat[207]$_DFF_P_/CLK, mean arrival 361.9 ps
  reference register of cfg_clk: u_cfg_slave.s_axil_rdata[14]$_DFFE_PP_/CLK, mean arrival 359.7 ps

The mean is 21 ps later than in the model sessions because the driving cell of
each clock port is included.

.. list-table::
   :header-rows: 1

   * - Mode, at SS
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``func``
     - +9.6
     - +21.3
   * - ``shift``
     - +454.9
     - +21.3

Base views of run 23
--------------------

``make views VIEWS_ODB=<copy of run 23's 6_final.odb>`` wrote the base's views
with the session scripts of ace5af2, from the database with SHA-256
``69e1ac0bb67a`` and its GDS (``8641622cde58``), on four threads of a shared
machine. The abstract took 8 s, the models 60, 79 and 62 s (slow, fast,
typical), the two constraint sessions 23 and 27 s, the read-back 4 minutes and
the GDS check 31 s. Abstract, netlist, models and SPEF files are the same as
run 23's views. The new files are the GDS (268 MB), the two constraint files
(1.23 and 1.24 MB) and the cell counts (4.8 kB).

The read-back on e434ccc (``make views-check``) passed the base::

  check_views: constraints func: clocks core_clk 680, cfg_clk 1360; case analysis scan_en 0; 1398 driving cells; ...
  check_views: constraints shift: clocks core_clk 10000, cfg_clk 10000; case analysis scan_en 1; 1398 driving cells; ...
  check_views: PASS
  check_gds: labels: 2679 pin layers labelled inside their shapes, 2679 names
  check_gds: instances: 317614 in the GDS, 317614 in the database
  check_gds: PASS

The constraint check now holds each mode's file to the clocks and the case
analysis of the mode's committed constraints, and fails if a budget names no
reference register or one that the netlist lacks. The GDS check fails unless
the GDS has the design as its only top cell, the abstract's outline, a label
for every pin on each of its layers inside that pin's shape, no label of
another name, and the database's instance count of every master.

``make views-bad`` on e434ccc failed each copy with its own fault:

.. list-table::
   :header-rows: 1

   * - Bad copy
     - Fault
   * - ``liberty_pin``
     - ``timing model slow has no pin s_axi_wdata[5]``
   * - ``liberty_clock_arcs``
     - ``timing model fast: s_axil_arvalid has no hold arc from cfg_clk``
   * - ``liberty_truncated``
     - ``timing model .../rls_initiator_typ.lib does not read: STA-0164``
   * - ``lef_pin``
     - ``abstract has no pin rx_ack_valid``
   * - ``sdc_mode``, the functional constraints as the shift mode's
     - ``constraints shift: scan_en is held at 0, the mode's own constraints
       hold it at 1``, beside both clocks' periods
   * - ``gds_label``, the GDS without the label of ``s_axi_awvalid``
     - ``GDS has no label of pin s_axi_awvalid on M4``

The first read-back, before the check was committed, failed on a fault of the
new constraint check, which had reused a variable of the timing-model check
and so lost the list of held ports. It was mended in 0f17521.

Interchange of the revision's views
-----------------------------------

``scripts/check_interchange.py`` reads both abstracts and each corner's two
models, prints its progress, and fails on any of these differences:

- the abstract's macro, ``SIZE``, ``CLASS``, ``SITE``, ``FOREIGN``,
  ``ORIGIN`` and ``SYMMETRY``
- any pin, signal or supply, by name, direction, use, layers and every shape
- the blockages, which decide what the top may route over the block
- each model's library name, units and nominal conditions, and its cell's
  attributes other than area
- the supply pins and bus types (width and bit order) of each model
- each pin's direction, clock attribute and bus, and its arcs, counted by
  related pin, timing type, timing sense and ``sdf_cond``

The numbers inside the timing tables, pin capacitances, transition limits and
the model's area are not compared, because they may change with the
revision's logic. The model's area is printed.

``make views-interchange`` on e434ccc gave these results:

.. list-table::
   :header-rows: 1

   * - Revision folder
     - Result
   * - a copy of the base's views (``build/views_copy``)
     - PASS, 2,679 abstract pins, 12 blockage shapes, and per corner 40 bus
       types, 2,677 pins and 5,296 arcs (core_clk 5,081, cfg_clk 211, clock
       tree paths 4)
   * - the bad copy of ``make views-interchange-bad``
     - FAIL with exactly ``pin s_axi_awvalid layers M4 -> M6`` and ``bus
       type rx_cr_node 6 bits 5 to 0 -> 7 bits 6 to 0``
   * - ``build/views_timeout``
     - FAIL, no view, because the revision has not been laid out

Rehearsal of the revision's targets
-----------------------------------

Because the revision's layout does not exist yet, ``make views-timeout`` stops
at its first prerequisite (``No rule to make target .../timeout/6_final.odb``),
and ``make views-check`` passes the base and fails the revision
(``netlist .../views_timeout/rls_initiator.v does not read or link``).
To run the revision's targets end to end, ``make views-timeout`` was pointed at
the base's database (``VIEWS_TIMEOUT_RESULTS`` and ``VIEWS_TIMEOUT_DIR``) into
``build/views_rehearsal``. It wrote every view and passed its read-back in
9.6 minutes. On e434ccc, ``make views-check`` read back both folders in
8.4 minutes and passed, and ``make views-interchange`` passed against the
base's views, as both must on the same database.

The revision's views of run T7
------------------------------

On the main checkout's build, from 01:39 UTC on 72daad4 (flow and views of
1646d0f), ``make views-timeout views-check views-interchange`` took 16
minutes beside the revision's whole sign-off. ``views-timeout`` wrote every
view of run T7's final database (SHA-256 ``9aa3cc17ec9f``), one session a
corner for the timing models, and read them back; ``views-check`` then read
back both revisions' folders and passed (the GDS check: 319,090 instances in
the GDS and the database, 2,679 pin labels inside their shapes); and
``views-interchange`` passed against run 25's views: the same class, size
(312.066 by 224.37 um), site and origin, 2,679 pins of which 2 supply pins,
with the same directions, uses, layers and shapes, 12 blockage shapes in
each, and in each corner's model 40 bus types, 2,677 pins and 5,296 arcs
(5,081 related to ``core_clk``, 211 to ``cfg_clk``, 4 to none). The models'
area, which the script does not compare, is 52,665.376 in the base and
52,736.279 in the revision. Each session's own slack, on the constraints
without driving cells, is in the integration notes, "Views of the final
database".

Not yet run
-----------

- No top has read the views of either revision. The interchange check judges
  the files, not a top's use of them.
- The GDS check ties the GDS to its database by cell counts and pin labels,
  not by every shape.
