Handan-TRM design review
========================

The plan was reviewed against the requirements before design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading of the plan found five more cases (R2-1 to R2-5). Each finding below has its failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their plusargs, and runs by their record under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With a random single-probe hash, 256 keys land on distinct addresses of 2048 with probability 5.9e-8, so no seed search fills more than about 14% of a macro.
     - high
     - The transition address is state xor identifier xor seed, with the identifier in the check, and the compiler numbers states so that transitions fall on free entries. The dictionary keeps a seeded hash, with a stated capacity of 192 tokens.
     - model tests ``test_pack_fill``, ``test_dictionary_capacity``, ``test_reject_over_capacity``; bench case ``capacity``
   * - DR-2
     - A path of 15 letters and a slash puts a token end on byte 0 of every second beat with 7 bytes behind it. One segment a cycle takes 16 bytes in 3 cycles.
     - high
     - The T cycle of a beat's last token end also folds the trailing bytes, so a beat takes ``max(1, k)`` T cycles.
     - model test ``test_schedule_slash_path``; bench ``+test=workload`` (``FIGURE bytes_per_cycle``)
   * - DR-3
     - The input-stage budget left out uncertainty and setup (578 ps, not 646), and lane 4's path across the block to the TREADY register misses it.
     - high
     - Each lane's acceptance logic sits in the west band beside its pins, and only the input register's path crosses the block.
     - run record *Placement*: at the slow corner every lane's port-to-TREADY slack is +0.5 to +27.2 ps and port-to-input-register slack +0.7 to +220.1 ps, the far lanes' crossing of about 340 um being the tightest
   * - DR-4
     - A ring access to a core held in reset is never answered, and a short reset during a write can make the core repeat it at address 0.
     - high
     - The ring node sees the core reset through a synchronizer, answers core-in-reset and withdraws its request, and the core acts only on a request it has seen low after its reset. ``rst_n`` lasts at least 12 ns.
     - bench ``+test=reset_sweep``
   * - DR-5
     - ``rst_n`` falls just after an edge, and the TREADY flop stays high for one more edge into a lane that is clearing.
     - medium-high
     - Resets are synchronized on both edges, functional flops reset one stage later, and the port handshakes are cleared from the synchronizer output one cycle earlier.
     - bench ``+test=resets``
   * - DR-6
     - With no ready on the ring, a node in reset drops bytes or forwards them without the hop decrement.
     - medium
     - ``ring_in_ready`` and ``ring_out_ready``, driven from registers, and the first-byte marker of R2-2.
     - bench ``+test=ring``
   * - DR-7
     - A table load between two beats of one name matches it against two rule sets.
     - medium
     - A cleared lane enable takes effect at the name boundary, lanes show idle, and table and seed writes are refused unless every lane is disabled and idle.
     - bench ``+test=reload``
   * - DR-8
     - With checkerboard bumps a continuous M9 strap meets both rails, so half the feed points are on the wrong net.
     - medium
     - Rails alternate by bump column, each M9 strap carries one rail, and M8 joins the columns of a rail.
     - run record *First sign-off pass*: static drop with exactly the 32 bump feed points, VDD 2.24% and VSS 2.05% at the traffic load (limit 2.4%); the first routed pass had shown VSS at 5.78%, and the M8 rows and M7 pairs were reworked (run record *First routed pass*)
   * - DR-9
     - The T stage needs an alignment shift besides the fold and the finaliser, about 900 ps rather than 600, and an early macro clock would take the rest.
     - medium
     - The budget is restated, the macros' clock pins join the register tree, and the port crossing stays out of T.
     - run record *Placement*: T-stage slack -2.3 to +4.9 ps with ideal clocks; run record *First routed pass*: the dictionary clocks arrived 37 ps before the launching lane register, so each now has a buffer of its own (548.5 against 549.6 ps in the first sign-off pass); the routed T stage still misses by 69.9 ps through a wide rotate select (run record *First sign-off pass*); with the rotate's state held in a register set for each quarter of the data and the ECO's split of wide nets, the worst T-stage path misses by 7.8 ps (run record *Second sign-off pass*)
   * - DR-10
     - Six lanes need 394 um of width against 364 um at 54% and 1.5:1, and four lanes need more height than the outline gives.
     - medium
     - The floorplan is drawn for five lanes and redrawn before any further run if the first synthesis picks another count.
     - run record *Lane count*: 29,323, 36,469 and 43,214 synthesized cells at four, five and six lanes, so six lanes are chosen and the floorplan is redrawn for six slices at 54% (about 403 x 223 um, 1.8:1)
   * - DR-11
     - The macro Liberty already charges 2.42 mW at 850 MHz, so a sign-off macro power of 2.5 mW counts each macro twice.
     - low
     - The sign-off run adds 0.1 mW a macro, and the project's own script compares traffic and BIST.
     - run record *First sign-off pass*: 30.90 mW of macro power in the traffic load, and the peak IR script over the traffic and BIST loads
   * - DR-12
     - Only M6 runs horizontally above the macros, and about 393 nets cross at the lane 0 and 1 boundary.
     - low
     - The plan names M6 for the crossings.
     - run record *Placement*: 586 nets cross on M6 at the lane 0 and 1 boundary, of about 2,603 tracks, with no overflowing gcell
   * - R2-1
     - At power-up with TCK idle and ``trst_n`` low, a TAP reset through a sampled synchronizer never acts, so the block can start in test mode or BIST.
     - high
     - ``trst_n`` clears the TAP state, instruction register, TEST_CTRL and BIST_CTRL asynchronously, with a release synchronized to TCK.
     - bench ``+test=tap``
   * - R2-2
     - A ring reset in mid-packet loses a byte, and the node after it takes a data byte as a header, so later accesses are misread.
     - medium
     - A first-byte marker beside the ring data. A node leaves reset discarding bytes until a marker, and a marker in mid-packet cancels the partial packet, which is lost.
     - bench ``+test=ring``
   * - R2-3
     - After a core reset in mid-name, the rest of the name is matched as a new name and can hit a rule that the whole token does not.
     - medium
     - After a core reset each lane discards beats through the first TLAST, unless the enabling write sets restart-at-boundary.
     - bench ``+test=resets``
   * - R2-4
     - A core reset clears the read-data register while the ring is about to capture it, so a read returns 0 with a good status. A ring reset clears the request's address and data while the core still sees the request.
     - medium
     - The address, write-data and read-data holding registers have no reset and are loaded only for a new transfer, after request and acknowledge are both low.
     - bench ``+test=reset_sweep``
   * - R2-5
     - BIST started under traffic overwrites the tables of enabled lanes, and names then miss without an error.
     - medium
     - BIST starts only while every lane is disabled and idle, lane enables and table writes are refused while it runs, and TABLES_INVALID keeps the lanes disabled until the tables are reloaded.
     - bench ``+test=bist``

Redraw at 1.5:1
---------------

The outline was redrawn at 1.5:1 and 54% (die 365.742 x 244.62 um, channels of 14.796 um, a north band of 61.82 um, 35 bumps). The redraw was reviewed in the same way, against the requirements, the specification and the new geometry, working through area and pin counts per channel, the M6 crossings, the port budgets of the far lanes, bump rails and IR drop, scan hops and the clock's reach.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - The scan hop limit is a wire length, but chains were ordered and checked by the straight distance between cell centres. On the second pass's routed database one hop, from lane 5's ``table_read_data[38]`` to lane 4's ``table_read_data[27]`` across two back-to-back macros, is 52.0 um between pins by Manhattan distance, where the check read 45.7 um. Adjacent channels' rows are still 42.8 um apart.
     - medium
     - Chains are ordered by Manhattan distance, and ``check_floorplan`` measures each hop between the driving scan output and the next scan input by Manhattan distance.
     - ``check_floorplan`` in ``make ci`` and ``make signoff``; ``make hop-fault`` shows it failing on a cell moved to the far corner
   * - FR-2
     - The M8 rows of the two rails were 0.8 um apart over their whole length, where wide M8 needs 1.0 um. Rows every 6.25 um would have made 35 such pairs.
     - low
     - The VSS row lies 1.0 um above the VDD row.
     - sign-off grid and DRC of the redrawn outline
   * - FR-3
     - The M8 rows started at the first bump row and the M7 pairs at the first bump column, so the south 24 um and the west band had neither. A resistor-grid estimate put the worst VSS drop at the south-east corner, 13.3 mV against 8.2 mV at the middle of the east edge.
     - low
     - The M8 rows start 6.25 um above the south edge, and the M7 pairs lie midway between bump columns, the first at 12.5 um.
     - sign-off IR of the redrawn outline, and ``make peak-ir``
   * - FR-4
     - The specification still gave about 465 flip-flops a chain (434 to 435 were stitched), 54.1% utilization (54.0% on the new core) and 4% of the M7 tracks for the straps (about 6%).
     - low
     - The figures are corrected.
     - this specification

Checked and found sound: the outline (89,468 um2 at 1.495:1, 54.0% of the core), the channel's area (each lane's 818 to 941 um2 of cells beside the macros fill 39% to 45% of 2,105 um2 of rows), its 184 macro pins at a 1.8 um pitch on M4, the pin ends that keep the A stage short, the M6 tracks over the macro row (about 2,190 free, of which at most about 600 crossings take 27%), the far lanes' port paths (lane 5's input about 389 um, 15 um shorter than before; lane 0's verdict about 374 um), a resistor-grid estimate of the drop (VDD 0.6% and VSS 1.8% at the traffic load, about 2.5% at 1.25 times the BIST load), the clock's reach (farthest sink about 421 um from the ``clk`` pin, as before) and the pin groups of the north and south edges.


Release 1.1
-----------

Release 1.1 recovers power at full-rate traffic in the footprint of release 1.0, adds spare cells, spreads the scan ports along the south edge and adds early arcs to the timing models. Its plan was read against the requirements, the specification and release 1.0's figures before design work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J-1
     - A clock pin slew bar of 60 ps at every corner cannot close: release 1.0 reads 50.1 ps at TT, but its clock tree stage read 75.7 ps at a macro pin at SS, and port registers over 45 ps at SS are left without a slew buffer to keep port skew (57.2 of 58.8 ps). Holding every figure at or above release 1.0's also contradicted the floors of +15 ps setup at SS and +5 ps hold at FF.
     - medium
     - The clock pin slew limit is 60 ps at TT, as the specification sets it, with SS reported. Margins are floors only.
     - sign-off clocks check of release 1.1's final database, with the SS figure in its run record
   * - J-2
     - A spare scan flip-flop with its clock tied and outside the chains leaves an unclocked register pin, so ``check_setup`` and the sign-off constrained check fail in every mode, and a scan cell in no chain fails ``check_floorplan``.
     - high
     - Each spare flip-flop is clocked from the nearest leaf with D tied, stitched into a chain and counted in its balance, and named in the specification's scan section. Spare gates are tied and kept out of repair.
     - ``make early`` and the sign-off constrained check; ``check_floorplan`` chain balance
   * - J-3
     - Scan ports placed by the cells that they serve cannot balance the chains: a lane holds about 810 scan cells against 441 a chain, the west band's front registers lie west of slice 0 and about 300 shared cells sit in the north band, so two chains confined to a slice miss the 1% balance by 6% to 8%. Ports placed from a placement would also move the abstract each time the chains are stitched again.
     - high
     - The 24 port places are fixed in ``flow/pins.tcl`` from the floorplan, and chains take cells across slice boundaries in the bands, with their first and last cells within 50 um of their ports.
     - ``check_floorplan`` entry and exit hops and its fault run; the footprint check of the hand-off LEF against release 1.0's
   * - J-4
     - A power target on the total alone could be met by the macro model: the macro Liberty charges 1.345 pJ on each clock edge, about 2.29 mW a macro read or not, and with a read in at most 8 of 17 cycles a gate on the macro clock removes about 14.5 mW, 1.7 times the 8.4 mW asked. A macro that stops its own clock when idle would show almost none of it.
     - medium
     - The macro clock gate's gain is reported apart, and a second target holds the power outside the macros (25.03 mW to at most 22.5 mW).
     - run record *Power recovery*

The design that release 1.1 then made (the macro clock gates and their enables in every mode, the clock gates on seldom-loading registers, the spare cells, the scan ports and the chain order, and a smaller clock tree that was tried) was reviewed in the same way before its routed run, against the requirements, the specification and the branches' databases at the clock tree stage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11-1
     - With the macro gates, lane 0's transition macro was clocked 248 ps after the mean of its lane's flip-flops, because its gate, more than 30 um from every leaf, was fed through a repeater and a buffer of its own before the gate and a buffer after it. The B stage from ``rd_out[23]`` to ``u_verdict.verdict_rule[4]`` then had 36.8 ps at SS at the clock tree stage, against 128.7 ps in release 1.0, which lost 24.7 ps on that path by sign-off.
     - medium
     - A gate far from every leaf is fed straight by the repeater beside the leaf buffer, with no buffer of its own ahead of the gate.
     - ``scripts/macro_gate_report.tcl`` (B stage) at the clock tree stage; setup at SS in the sign-off run
   * - R11-2
     - With every seldom-loading register group behind a gate of its own (108 gates against 6), the clock tree stage ended at -1110.8 ps: the ungated tree came about 250 ps later than in release 1.0 (``u_core_reset.stage2`` at 903 ps), the lane gates' enables from ``reset_early`` had 627.5 ps of setup skew, and ``post_cts.tcl`` stopped with ODB-0373 on the do-not-touch net ``bist_running``.
     - high
     - Each gate's registers are built into the tree as plain sinks and then given back to their gate, which hangs on the input net of the leaf buffer that clocks most of them, with a buffer among its registers (run record *Power recovery*, every lever together). The lane registers' mean came back to about 535 ps and the clock pin slew to 53.1 ps at TT. That left the B stage into gated verdict registers at -49.6 ps at SS, because a gate hung on the leaf buffer's input lengthened the upper tree's widest nets. Each register gate now hangs on the leaf net of its registers as ``ICGx8DC``, each macro gate drives its macro pin as ``ICGx8DC`` from the leaf within 40 um nearest the port register mean, a leaf of port registers more than 40 ps early gets a delay buffer, and chain ends come from ungated registers (run record *Power recovery*, the clock tree closed): setup +21.8 ps at SS and port registers within 39.2 ps of their mean at the clock tree stage.
     - the clock tree stage must complete with setup at SS of at least 0 and port registers within 58.8 ps of their mean (``scripts/tree_report.tcl``)
   * - R11-3
     - With the smaller clock tree (``BUFx8`` leaves), ``u_config_hub.selected_lane[2]`` hung on an upper tree net 67 um from its ``BUFx16f`` driver with 211.5 ps of clock pin slew at TT against the 60 ps limit, and 97 port registers stood more than 58.8 ps from the mean at SS (13 in release 1.0).
     - high
     - The smaller tree is not taken (run record *Power recovery*); the tree stays as in release 1.0.
     - sign-off clocks check
   * - R11-4
     - The test access manual refers to the integration manual's pin table for the scan port places, which still gave release 1.0's places.
     - low
     - The pin table gives release 1.1's 24 scan port places.
     - the footprint check of the hand-off LEF

Also taken into the plan: leakage outside the macros is 0.12 mW (run record *Power recovery*), so a threshold voltage swap has little to act on and is judged after routing; the padding around the upper clock buffers is the fix of release 1.0's IR hot spot and stays; the mean clock insertion delays that the integration manual gives the chip change and are restated.
