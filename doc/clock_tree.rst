=======================
pacarana_mp clock tree
=======================

core_clk enters pacarana_mp at the middle of the north edge. The port drives a port buffer, which drives the clock multiplexer u_core_clock_mux, where test_mode selects scan_clk in shift mode. Synthesis maps the multiplexer to one OA222 cell. Its output drives a placed trunk: a root buffer beside the multiplexer, a west and an east branch buffer at the middle of each half of the core, and tap buffers at eight places in four columns and two rows. Each gate takes its nearest place, and a place's tap drives at most eight gates: where more are nearest one place, they are split by their own places among taps of their own (``CLOCK_TRUNK_TAP_LOADS``). In the build no place has more than eight, so it has eight taps. There are 41 gates, each a pmp_clock_gate on one ICG cell with its test enable on scan_en. Fifteen are regional gates, four of them free-running with the enable tied high, and two sit in each of the 13 SRAM wrappers, one for rclk and one for wclk. The port buffer, the multiplexer, the trunk buffers and the gates are SLVT cells, as are the buffers of the tree builder. Below each gate the tree builder makes a leaf tree, all to one target latency. A gate whose sinks would still arrive early then gets a chain of padding buffers right after it, so that its sinks arrive with the latest of the others. Each core_clk path passes exactly one gate. hclk has a separate small tree in the north-west and is not covered here.

The flow builds the trunk in ``flow/clock_trunk.tcl`` and pads the gates in ``flow/clock_repair.tcl``. It finds each part by query, and the names below are those that it gives.

.. list-table::
   :header-rows: 1

   * - part
     - instance names
     - kept through the repairs
   * - port buffer
     - ``port_core_clk*``
     - yes
   * - clock multiplexer
     - a synthesized cell between the port buffer and the root
     - no
   * - trunk
     - ``clock_trunk_root``, ``clock_trunk_west``, ``clock_trunk_east``, ``clock_trunk_tap_COLUMN_ROW``, with output nets named after them
     - yes, cells and nets
   * - gates
     - ``*.u_icg``, found by their ICG cell
     - yes
   * - padding
     - ``clock_padding*``
     - yes
   * - leaf trees
     - ``clkbuf_*`` below each gate
     - yes

The tables of figures below are generated. ``make clock-doc`` times the final routed database with the flow's extracted parasitics (``6_final.spef``, which the project's clock check also reads) and the functional constraints, in one session of the layout tool for each of SS, TT and FF (``scripts/clock_doc.tcl``). ``scripts/clock_doc.py`` joins the three sessions into ``build/clock_doc/clock_doc.txt`` and builds the tables into ``build/clock_doc/clock_tables.rst``. The tables included here are the committed copy, ``doc/clock_tables.rst``, which sign-off's rebuilt check holds equal to the tables that ``make signoff`` builds. Each table names the run whose database it was written from, as does the first line of the tables' source. The tables are those of release 1.9's layouts (signoff-15). The text around them reads the tables of signoff-02, release 1.0's first layout, whose figures differ from signoff-15's by a few picoseconds (section Release 1.9).

Trunk
=====

The trunk runs from the port to the gates' clock pins. The table gives each cell with its place, the routed wire of its output net by layer, the net's wiring rule and its total length, and the routed length from the driving pin to this cell's input pin. A branch's output net reaches four taps, and its total is therefore longer than the route to any one of them.

.. include:: clock_tables.rst
   :start-after: .. trunk-table-start
   :end-before: .. trunk-table-end

The trunk cells and nets are fixed before the tree builder runs and are not touched by the repairs. An ECO that moves a gate must therefore also check the route from its tap. The port buffer's net and the nets into the SRAM clock pins keep the default rule.

In shift mode the timer infers a clock gating check at each clock multiplexer, because the OA222 cell's third term joins scan_clk with core_clk (or hclk), which the shift constraints treat as a data input. With test_mode at 1 the cell's output follows scan_clk whatever that input does, and the check has no function. ``make closing-paths`` lists it apart from the hold checks at registers.

Clock gates
===========

The table gives each gate with the module it clocks, the number of flop and SRAM clock pins below it and the number of padding buffers after it. Arrivals are late arrivals with the 5% derate of the timing checks, as the trunk spread is judged. The leaf latency runs from the gate's clock pin to its latest sink at SS, padding included. The enable registers are found by tracing back from the gate's ENA pin through the combinational logic to the registers that launch it. The enable slacks are those of the gate's setup check at SS and hold check at FF.

.. include:: clock_tables.rst
   :start-after: .. gate-table-start
   :end-before: .. gate-table-end

In signoff-02 the regional gates take their enables from free-running registers, as the plan requires (*pacarana_mp design plan*, section Clock structure). The SRAM gates take their macro's read or write enable, which also comes from registers below gated clocks, such as the order queue's head index for the counter tables' write gates. These enables are still registered and timed. The data buffer's write gates, whose enables decode a tag through the order queue and the tracker entries, have the least setup slack of all gates.

Insertion delay by stage
========================

The insertion delay is the latest arrival at a flop or SRAM clock pin, counted from the core_clk port as the tree gives it, without the derate. The first table follows the path to the latest sink at SS and sets each stage, a cell with the wire after it, beside the plan's budget (*pacarana_mp design plan*, section Clock). The second table follows the latest sink below a gate without padding, whose arrival sets the padding target.

.. include:: clock_tables.rst
   :start-after: .. stage-table-start
   :end-before: .. stage-table-end

In signoff-02 the insertion delay is 317.0 ps at SS against 282 ps planned, at the write clock pin of a data buffer SRAM. The first table marks three stages over the plan:

- the port buffer (23.1 ps), which the budget does not list, because the flow buffers all input ports, the clock ports included
- the trunk (102.3 ps against 90), where the three buffers take 76 ps themselves and their wires another 26 ps, 16 ps of it from the root across 103 um of M6 and M7 to the east branch
- the seven padding buffers (112.4 ps), which the budget does not list either

The padding is not an overrun in itself, since it only holds the faster branches to the latest unpadded arrival. That arrival is set by the leaf tree below each tracker gate, which has three levels instead of two and takes 117.6 ps against 92 (second table). The ICGx2 gate, at 14 to 25 ps, gives back 30 to 41 ps of its 55 ps estimate, and the multiplexer takes 38.5 ps of its 45. After routing, the padded SRAM clock pin arrives 3.0 ps after the latest unpadded sink and sets the insertion delay.

Up to route-03 the port buffer, the multiplexer, the trunk and the gates were LVT cells, and the insertion delay was 341.4 ps at SS. The change to SLVT took 32 ps off the trunk arrivals at the gates. Each gate now stands at the middle of the box around its sinks, so that a few far flops no longer set the common latency (runs route-04 and route-05).

Figures by corner
=================

Insertion is counted as above. Skew is the latest late arrival less the earliest late arrival over all flop and SRAM clock pins, with the derate. The spread is that of the trunk arrivals at the 15 regional gates, free-running ones included, with the derate. The limits are the specification's.

.. include:: clock_tables.rst
   :start-after: .. corner-table-start
   :end-before: .. corner-table-end

The sinks include the 13 SRAM write clock pins, which the timer does not count as register clock pins because they launch nothing. The project's clock check (``make checks``) counts all 9,163 sinks on the same extraction, and in signoff-02 it gives the same insertion, skew and spread of the regional gates at each corner.

Release 1.2
===========

Release 1.2 is a change in metal alone on release 1.1's layout. It adds one sink to the tree: the spare flop that holds CTRL.train_hold takes a leaf net of u_gate_cfg, with no new buffer and no other clock wire changed. Its tables are built from release 1.2's layout by ``make metal-tables`` (``make clock-doc`` on that layout, into ``build/metal/clock_doc``), and the committed copy is ``doc/clock_tables_metal.rst``, which release 1.2's sign-off holds with a rebuilt check of its own. The tables of release 1.0 above stay as they are, because release 1.0's sign-off holds them in the same way. The trunk and stage tables of release 1.2 are in that file too. The gates and the figures by corner of release 1.2 follow.

.. include:: clock_tables_metal.rst
   :start-after: .. gate-table-start
   :end-before: .. gate-table-end

.. include:: clock_tables_metal.rst
   :start-after: .. corner-table-start
   :end-before: .. corner-table-end

Release 1.3
===========

Release 1.3, the 1 GHz grade, is a layout of its own from synthesis, with the trunk, the gates and the leaf trees built by the same scripts and settings as release 1.0's. Its tables are built from the grade's layout by ``make ghz-tables`` (``make clock-doc`` on that layout, into ``build/ghz/clock_doc``), and the committed copy is ``doc/clock_tables_1ghz.rst``, which the grade's sign-off holds with a rebuilt check of its own. The clock targets do not scale with the period, so the grade is held to the same insertion, skew and spread as the 800 MHz part.

.. include:: clock_tables_1ghz.rst
   :start-after: .. trunk-table-start
   :end-before: .. trunk-table-end

.. include:: clock_tables_1ghz.rst
   :start-after: .. gate-table-start
   :end-before: .. gate-table-end

.. include:: clock_tables_1ghz.rst
   :start-after: .. corner-table-start
   :end-before: .. corner-table-end

Release 1.4
===========

Release 1.4, the lower-power build, is a layout of its own from synthesis on the same trunk and padding scripts. In the tracker's four regions and the order queue's, the regional gate drives no flops. It drives one level of placed BUFx16f buffers, one for each group of up to 12 entry-level gates, and each entry-level gate drives a leaf tree of its own: the write-strobe gates over the fields that one strobe loads, and one always-enabled gate in each region for its other flops. The regional gates over entry-level gates are ICGx8DC cells and the entry-level gates ICGx5. The trunk and padding scripts find the trunk's gates by name (``CLOCK_TRUNK_GATES`` in ``flow/config.mk``). The padding pass pads every gate that drives flops or an SRAM, never a regional gate over entry-level gates, and in this build it brings each gate's latest sink, not its mean one, to the latest sink of all, with a BUFx12f next to the loads where a gate drives several leaf buffers itself. The gate table gives every gate with its enable slack, timed at the gate's own clock pin. The tables are built from the build's layout by ``make lp-tables`` into ``build/lp/clock_doc``, and the committed copy is ``doc/clock_tables_lp.rst``, which the build's sign-off holds with a rebuilt check of its own. Why the latest sink lies later than in release 1.2 is set out in *pacarana_mp design plan*, section The lower-power build. Release 1.7's tables were those of the build's second layout (lp-02), in which each entry-level gate's clock net weighs four times a plain net in global placement and the five entry-level gates over 100 flops hang on their regional gates directly. Release 1.4's latest sink was 334.1 ps at SS and 350.9 ps with the derate in this report, and release 1.7's was 323.0 and 339.2 ps. lp-02 compares the two stage by stage.

.. include:: clock_tables_lp.rst
   :start-after: .. trunk-table-start
   :end-before: .. trunk-table-end

.. include:: clock_tables_lp.rst
   :start-after: .. stage-table-start
   :end-before: .. stage-table-end

.. include:: clock_tables_lp.rst
   :start-after: .. gate-table-start
   :end-before: .. gate-table-end

.. include:: clock_tables_lp.rst
   :start-after: .. corner-table-start
   :end-before: .. corner-table-end

Release 1.9
===========

Release 1.9 mends the bridge and the tracker in every configuration, and ``make signoff`` lays out all six again from their sources (signoff-15): release 1.0 from synthesis with its pins kept where release 1.2's abstract has them, the ECO of release 1.1 and the metal-only change of release 1.2 on top of it, and the grade, the lower-power build and the derivative from synthesis with their own settings. The trunk, gate and padding scripts are unchanged. Every table above is written from signoff-15's layouts, and the README's targets table gives their insertion, skew, spread and clock slew. The figures in the text name the earlier runs that they come from.

Regenerating the tables
=======================

The tables must be written again from every layout that is handed on, and always with the run's name. ``make signoff`` builds them under the run that the Makefile names in ``CLOCK_DOC_RUN`` before sign-off runs. A new layout therefore needs its run's name there and its tables copied into ``doc/clock_tables.rst``, or the rebuilt check fails.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``CLOCK_DOC_RUN``
     - ``signoff-15``, set in the Makefile
     - run that made the layout, named in each table
   * - ``REPORTS_LAYOUT``
     - the flow's ``6_final.odb``
     - routed database, or a DEF
   * - ``CLOCK_DOC_SPEF``
     - the flow's ``6_final.spef``, as in the project's clock check
     - parasitics, one extraction for all three corners
   * - ``CLOCK_DOC_DIR``
     - ``build/clock_doc``
     - the text report, the tables, and each session's raw report and log
   * - ``CLOCK_DOC_TABLES``
     - ``build/clock_doc/clock_tables.rst``
     - the generated tables, which ``doc/clock_tables.rst`` must equal

A missing input, a session that fails, a line of a session's report that cannot be read, or an empty table stops the rule with an error, and the tables in ``build/clock_doc`` are then left as they were. ``make clock-doc-bad`` shows this on a layout whose trunk buffers have been removed (``tests/cases/clock_trunk_removed.py``) and on a session's report that is cut short.

``make closing-paths`` times the same database with sign-off's parasitics instead, one ``CORNER.spef`` for each corner in ``build/signoff/parasitics`` (``REPORTS_SPEF_DIR``), and must therefore run after sign-off.
