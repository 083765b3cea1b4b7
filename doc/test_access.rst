Handan-TRM test access
======================

Handan-TRM is tested through an IEEE 1149.1 TAP and twelve scan chains. The TAP sets the test mode, which keeps the macros' chip enables low during scan, and starts the March C- memory BIST on all twelve macros at once. Every functional flip-flop is a scan flip-flop on one of the chains, and the clock-domain changes within a chain pass through lockup latches. The architecture is given in the specification (*Handan-TRM specification*, Test), and the TAP registers in the interface manual (*Handan-TRM interface*, TAP).

Description files
-----------------

The values that a tester needs are written in machine-readable form by ``make test-access``, which runs ``scripts/test_access/write_test_access.py`` in OpenROAD's Python on the final database.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``build/test_access/test_access.json``
     - the TAP ports, instructions, registers and reset, the values held in each mode, the TAP sequences, the shift and capture protocol with a summary of the chains, and the BIST run length, fail flags and procedure
   * - ``build/test_access/scan_chains.json``
     - each chain with its ports, length and inversion, its cells in order from ``scan_in`` to ``scan_out`` and its lockup latches

Both files are generated and are not committed. Each names its generator, the database it was read from and that database's SHA-256, so a description can be matched to a layout. The generator takes its facts from these sources:

.. list-table::
   :header-rows: 1

   * - facts
     - source
   * - instruction length and capture, opcodes, IDCODE, BIST_CTRL length and field order, the instruction selected by a TAP reset
     - TAP RTL, compared with the interface manual; any difference stops the generator
   * - TEST_CTRL and BYPASS lengths
     - interface manual
   * - fail flag order
     - BIST controller RTL, compared with the interface manual
   * - march, words, run length
     - specification (the march), BIST controller RTL (address width, elements, settle cycles), ``sync_2ff`` (start synchronizer)
   * - clock periods in shift and capture, values held in each mode, ``scan_en`` settling time
     - clock, mode and scan constraints
   * - chains, cell order, clocks, inversions, lockup latches, macro names
     - final database, found by query from the ``scan_out`` ports and the macro master

.. list-table:: Top-level fields of ``test_access.json``
   :header-rows: 1

   * - field
     - contents
   * - ``generated``
     - generator, database path and SHA-256, and the source files read
   * - ``design``, ``lanes``
     - top module and lane count
   * - ``tap``
     - ports, ``tck`` period, instruction length and capture, reset instruction, IDCODE, instructions with code and length, BIST_CTRL fields, reset
   * - ``modes``, ``mode_pins``
     - values held in each mode, from the mode constraints, and the buffer outputs that carry the test mode and the collar select
   * - ``reset_state``, ``test_mode_entry``, ``test_mode_exit``
     - TAP sequences, each a list of steps (see `TAP sequences`_)
   * - ``scan``
     - chain count and file, cell and latch totals, the shift and capture protocol
   * - ``bist``
     - march, words, cycle counts, the run's mode, the fail flags with their macros and the ``procedure``

The chains are read from the database rather than the netlist because the database is where the chains were stitched and it holds the cell positions, which the description gives for failure analysis. The gate-level runs then check the description against the netlist that is written from that database (see `Verification`_).

TAP
---

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``tck``
     - test clock, 20 ns
   * - ``tms``, ``tdi``
     - sampled on the rising edge of ``tck``
   * - ``tdo``, ``tdo_en``
     - change on the falling edge of ``tck``; a tester samples ``tdo`` before the next rising edge
   * - ``trst_n``
     - asynchronous TAP reset, active low, at least 10 ns

The instruction register is 4 bits and captures ``0101``. Every register shifts from ``tdi`` towards ``tdo`` with its least significant bit first, so the captured instruction leaves as 1, 0, 1, 0.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - length
     - captures
   * - 0x1
     - IDCODE
     - 32
     - ``0x1485406F``
   * - 0x2
     - TEST_CTRL
     - 1
     - the test mode
   * - 0x3
     - BIST_CTRL
     - 16
     - see the table below
   * - 0xF and every other code
     - BYPASS
     - 1
     - 0

.. list-table:: BIST_CTRL
   :header-rows: 1

   * - bit
     - field
   * - 0
     - start, as last written; the only bit taken at Update-DR
   * - 1
     - running
   * - 2
     - done
   * - 3
     - refused
   * - 4 + 2k
     - fail flag of lane k's dictionary macro
   * - 5 + 2k
     - fail flag of lane k's transition macro

A TAP reset selects IDCODE and clears the test mode and the BIST start bit. The release of ``trst_n`` passes a two-flop synchronizer on ``tck``, so the TAP stays in Test-Logic-Reset for two rising edges after it. The sequences below pulse ``trst_n`` low for 20 ns and then give five ``tck`` cycles with ``tms`` high and one with ``tms`` low, which also reaches Run-Test/Idle from any state without ``trst_n``.

TAP sequences
~~~~~~~~~~~~~

The description holds four sequences (``reset_state``, ``test_mode_entry``, ``test_mode_exit`` and the BIST ``procedure``). Each step of a sequence starts and ends in Run-Test/Idle. Its ``tms``, ``tdi`` and ``tdo`` are strings with one character for each ``tck`` cycle, the first cycle first, and an ``x`` in ``tdo`` is not compared. An instruction scan takes ``1100``, the instruction bits with ``tms`` high on the last, then ``10``. A data scan takes ``100``, the register bits with ``tms`` high on the last, then ``10``. The field ``first_shift`` of a step gives the cycle of the first shifted bit.

.. list-table:: Reset state, as after power-up
   :header-rows: 1

   * - step
     - scan
     - written
     - expected capture
   * - 1
     - ``trst_n`` low for 20 ns
     -
     -
   * - 2
     - ``tms`` 111110
     -
     -
   * - 3
     - data, 32 bits
     - 0
     - IDCODE, selected by the reset
   * - 4
     - instruction BIST_CTRL (0x3)
     - ``1100`` in shift order
     - ``1010`` in shift order
   * - 5
     - data, 16 bits
     - 0xFFFE
     - 0
   * - 6
     - instruction TEST_CTRL (0x2)
     - ``0100`` in shift order
     - ``1010`` in shift order
   * - 7
     - data, 1 bit
     - 0
     - 0

The ones written to the ignored bits of BIST_CTRL in step 5 would come back on ``tdo`` from the third shift cycle if BYPASS were selected instead, so a wrong opcode shows.

The test mode must change only while ``clk`` and ``ring_clk`` are stopped, because the timing treats it as static.

.. list-table:: Test mode entry
   :header-rows: 1

   * - step
     - scan
     - written
     - expected capture
   * - 1
     - ``trst_n`` low for 20 ns
     -
     -
   * - 2
     - ``tms`` 111110
     -
     -
   * - 3
     - data, 32 bits
     - 0
     - IDCODE, selected by the reset
   * - 4
     - instruction TEST_CTRL (0x2)
     - ``0100`` in shift order
     - ``1010`` in shift order
   * - 5
     - data, 1 bit
     - 1
     - 0
   * - 6
     - data, 1 bit
     - 1
     - 1, the test mode read back

.. list-table:: Test mode exit
   :header-rows: 1

   * - step
     - scan
     - written
     - expected capture
   * - 1
     - instruction TEST_CTRL (0x2)
     - ``0100`` in shift order
     - ``1010`` in shift order
   * - 2
     - data, 1 bit
     - 0
     - 1
   * - 3
     - data, 1 bit
     - 0
     - 0, the test mode read back

A TAP reset also leaves the test mode.

Scan chains
-----------

Every chain member is an ASAP7 SDFH cell, which has only the inverted output QN. Each cell therefore inverts the bit that it passes on, and a chain inverts from ``scan_in`` to ``scan_out`` when it holds an odd number of cells. The cells of a chain are numbered from bit 0 next to ``scan_in``. After ``L`` shift cycles the bit applied to ``scan_in`` in cycle ``c`` (counting from 0) is held in bit ``L-1-c``. A cell holds that bit inverted when its field ``inverted`` is 1, that is, when an odd number of inversions lie between ``scan_in`` and its SI pin. The value held is the register's functional value, which a capture takes from D, and QN shows its complement.

A lockup latch (DLLx1) stands wherever a chain passes between the ``clk`` and ``ring_clk`` domains. It is clocked by the cell before it and is transparent while that clock is low, so it delays the bit by half a cycle and adds no shift cycle. In ``scan_chains.json`` each latch gives the bit after which it stands (``after_bit``).

Ports and order
~~~~~~~~~~~~~~~

Every chain has a ``scan_in`` and a ``scan_out`` of its own, side by side on M5 between two straps of the supply mesh on the south edge, with ``scan_in`` to the west. Chains 2k and 2k+1 share lane k's channel, split by x, and the ports of each lie under the middle of its part, so the ports run from west to east in chain order, four under each channel. Their places are given in *Handan-TRM integration* (Pins). They follow from the floorplan alone and stay where they are when the chains are stitched again after a new placement.

A chain starts at the foot of its part of the channel next to its ``scan_in``, runs up into the north band and comes back down to end next to its ``scan_out``. The west band belongs to lane 0 and the east band to lane 5. A lane that holds more or fewer scan cells than its two chains exchanges the difference with its neighbour where their cells lie nearest, and the north band tops each chain up to its length. The ``ring_clk`` cells are kept in one chain where the counts allow, which needs two lockup latches. A chain's first and last cells are ungated registers of the chain's own clock domain, the nearest of them to its ports, because an end cell is a port register of ``scan_in`` or ``scan_out`` and must be clocked near the port register mean, which the registers behind a register clock gate are not. The stitch moves an end cell straight down towards its port when it lies more than 44 um from it.

``check_floorplan`` holds the entry from ``scan_in`` to the first cell and the exit from the last cell to ``scan_out`` to 50 um, as it holds every hop between cells, by Manhattan distance between pins. ``make scan-port-fault`` shows it failing when ``scan_in[0]`` and ``scan_out[11]`` are moved to the far ends of the south edge.

The released database is release 1.1's fourth routed run (run record *Release 1.1, fourth routed run*). Its chains hold 5,342 cells, the spare flip-flops among them, in chains of 445 or 446, and the 117 ``ring_clk`` cells stand in chain 5 behind its two lockup latches.

.. list-table:: Chains as ``check_floorplan`` measures them
   :header-rows: 1

   * - database
     - cells a chain
     - longest hop
     - longest entry or exit
     - lockup latches
   * - release 1.0, final
     - 441 to 442
     - 46.1 um
     - 344.7 um
     - 8
   * - release 1.1, final
     - 445 to 446
     - 46.0 um
     - 45.2 um
     - 2

Release 1.0
~~~~~~~~~~~

Release 1.0 had its ``scan_in`` ports in one group at 0.36 of the south edge and its ``scan_out`` ports in another at 0.64, and its chains were ordered across the whole width, so its entries and exits reached 345 um. They held 5,297 cells in chains of 441 or 442, with 8 lockup latches.

Chains of the released database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Chains of the released database
   :header-rows: 1

   * - chain
     - ports
     - cells
     - ``ring_clk`` cells
     - lockup latches after bits
     - inverting
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 445
     - 0
     -
     - yes
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 445
     - 0
     -
     - yes
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 446
     - 0
     -
     - no
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 445
     - 0
     -
     - yes
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 445
     - 0
     -
     - yes
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 445
     - 117
     - 181, 298
     - yes
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 445
     - 0
     -
     - yes
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 445
     - 0
     -
     - yes
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - 445
     - 0
     -
     - yes
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - 446
     - 0
     -
     - no
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - 445
     - 0
     -
     - yes
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - 445
     - 0
     -
     - yes

The chains are stitched again whenever the design is placed again, so this table holds only for that database. The generated file is the reference for any other.

.. list-table:: Fields of a chain in ``scan_chains.json``
   :header-rows: 1

   * - field
     - meaning
   * - ``chain``, ``scan_in``, ``scan_out``
     - chain number, which is also its ``scan_out`` bit, and its ports
   * - ``length``
     - cells, equal to the shift cycles from ``scan_in`` to ``scan_out``
   * - ``inverting``
     - 1 when ``scan_out`` gives the complement of the bit applied to ``scan_in``
   * - ``cells``
     - ``bit``, ``instance`` (the netlist name without its Verilog escape), ``clock`` (the port behind its clock pin), ``inverted``, ``master``, ``x_um`` and ``y_um`` (cell centre)
   * - ``lockup_latches``
     - ``instance``, ``after_bit``, ``clock``, ``transparent``, ``master``

Shift and capture
-----------------

.. list-table::
   :header-rows: 1

   * - phase
     - ``scan_en``
     - test mode
     - clocks
   * - shift
     - 1
     - 1
     - ``clk`` and ``ring_clk`` at 10 ns (100 MHz), rising together
   * - capture
     - 0
     - 1
     - ``clk`` at 1.176 ns (850 MHz), ``ring_clk`` at 4.0 ns

In shift, ``scan_in`` is applied and ``scan_out`` is sampled before each rising edge. The scan ports are timed against ``clk`` with 40% of the shift period outside the block. A load takes as many cycles as the longest chain, and the leading bits of a shorter chain pass out through its ``scan_out``.

For capture, ``scan_en`` falls at least 10 ns before the first capture pulse and rises at least 10 ns after the last, because its tree is timed to the shift period. The capture mode's constraints leave ``scan_en`` free, with 40% of the shift period outside the block and a maximum delay of 10 ns to every scan flip-flop and clock gate. Capture runs at speed with the functional periods. In capture the constraints bound the paths between ``clk`` and ``ring_clk`` as in functional use, with no hold check, so a register that takes data from the other domain in the capture pulses has no defined result and must be masked. The macros are not accessed in test mode.

Memory BIST
-----------

A run needs the core out of reset, every lane disabled and idle, no table command in progress and the test mode off. ``clk`` runs at 850 MHz, because the march is at speed. A start under other conditions sets refused and touches no macro. A core reset ends a run. A start bit that is set while the core is in reset, or is still set when a core reset ends, shows refused until it is cleared, and no run starts from it. One set within one ``clk`` period of the rise of ``rst_n`` either starts a run or shows refused.

A run takes 20,487 ``clk`` cycles (24.1 us) from the Update-DR that sets the start bit to done. The march ``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}`` makes 10 operations on each of 2048 words, one a cycle (20,480 cycles). The start takes 3 cycles (two synchronizer stages and the running register), and done rises 4 cycles after the last read so that every fail flag has settled.

.. list-table:: BIST procedure
   :header-rows: 1

   * - step
     - action
     - BIST_CTRL written
     - expected capture (start, running, done, refused)
   * - 1, 2
     - TAP reset as for the test mode
     -
     -
   * - 3
     - data, 32 bits
     -
     - IDCODE
   * - 4
     - instruction BIST_CTRL (0x3)
     -
     -
   * - 5
     - data, 16 bits
     - 1 (start)
     - every bit 0, fail flags included
   * - 6
     - data, 16 bits
     - 1
     - 1, 1, 0, 0
   * - 7
     - wait 19,873 ``clk`` cycles, ``tck`` stopped
     -
     -
   * - 8
     - data, 16 bits
     - 1
     - 1, 1, 0, 0
   * - 9
     - wait 154 ``clk`` cycles
     -
     -
   * - 10
     - data, 16 bits
     - 1
     - 1, 0, 1, 0, and the fail flags
   * - 11
     - data, 16 bits
     - 0
     - 1, 0, 1, 0
   * - 12
     - data, 16 bits
     - 0
     - 0, 0, 0, 0, with the fail flags of step 10 kept

The waits put step 8 about 256 cycles before the end of the run and step 10 about 256 cycles after it, counting 358 ``clk`` cycles for each 21-cycle data scan of BIST_CTRL. A macro passes when its flag is 0 in step 10. Clearing the start bit ends the run, and a TAP reset abandons it. Every run leaves TABLES_INVALID set, so the tables must be loaded again before the lanes are enabled.

.. list-table:: Fail flags
   :header-rows: 1

   * - BIST_CTRL bit
     - macro
   * - 4 + 2k
     - ``gen_lane[k].u_lane.u_dictionary_ram.u_macro``
   * - 5 + 2k
     - ``gen_lane[k].u_lane.u_transition_ram.u_macro``

Verification
------------

The gate-level runs take their chains, TAP sequences and ``tck`` period from the description, so an error in it fails them.

``make gate-scan`` traces the chains in the final netlist on its own and compares them with the description: ports, lengths, cell order, lockup latches, each cell's clock and each chain's inversion. It then simulates the netlist in Icarus with the platform's cell models. It plays the test mode entry, shifts 112 pattern bits through every chain with the description's lengths and inversions, and makes ten loads. Load 0 shifts in zeros, and load ``k`` the bit ``k-1`` of each cell's Gray-coded position, so any two cells differ in some load while the chains toggle little. After each load every cell's QN is read and compared with the value that the description's order and inversions give, and while the next load goes in, every bit is compared again at ``scan_out``. It ends with the test mode exit.

``make gate-xprop`` plays the reset state sequence while it checks that no control output is unknown after its reset.

``make gate-bist`` plays the BIST procedure in Verilator with behavioural cell models, once with good macro models and once with a stuck bit in each macro named by the description. The good run must read every flag 0 in steps 10 and 12. Each faulty run must raise exactly the flag that the description gives for its macro.

.. list-table:: Results on the released database and netlist (run record *Release 1.1, fourth routed run*)
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make test-access``
     - 12 chains of 445 to 446 cells (5,342), 2 lockup latches, BIST run of 20,487 cycles
     - not timed
   * - ``make gate-scan``
     - pass: description and netlist agree, 5,464 shift cycles, 53,420 cell values read, none wrong
     - 129 s
   * - ``make gate-xprop``
     - pass
     - 14 s
   * - ``make gate-bist``
     - pass: every flag 0 in the good run, and each stuck bit raises its own flag alone
     - 144 s
   * - ``make test-access-faults``
     - each wrong input fails with the message below
     - not timed

``make test-access-faults`` shows that these checks fail on a wrong description. It is run by ``make gate-faults``.

.. list-table::
   :header-rows: 1

   * - wrong input
     - expected failure
   * - interface manual with another IDCODE
     - the generator stops: ``FAIL the RTL and the interface manual disagree: IDCODE 0x1485406f of 32 bits in the RTL, 0x9485406f of 32 bits in the manual``
   * - chain 5 given one bit more than its 442 cells
     - gate-scan: ``chain 5 (length 443): 32 of 112 bits wrong``, and the comparison with the netlist
   * - bits 100 and 101 of chain 7 swapped
     - gate-scan: ``chain 7 bit 100 (...): QN 1 after load 1, expected 0``, and ``chain 7: 2 cells out of the netlist's order, first at bit 100``
   * - BIST_CTRL given the code 0x4
     - gate-bist: ``TAP step 5 (dr BIST_CTRL: set the start bit ...) cycle 4: tdo 1, expected 0``, and gate-xprop: ``TAP step 5 (dr BIST_CTRL: no run, ...) cycle 5: tdo 1, expected 0``

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - does
   * - ``make test-access``
     - writes the description from ``TEST_ACCESS_ODB`` (by default the final database) into ``TEST_ACCESS_DIR`` (``build/test_access``); it never starts the flow, and a missing database stops it
   * - ``make gate-scan``, ``make gate-xprop``, ``make gate-bist``
     - the gate-level runs on ``GATE_NETLIST``, reading the description
   * - ``make test-access-faults``
     - the generator and the three runs on the wrong inputs above

Not checked: the routed length of the scan hops, entries and exits is reported for the longest hop only and is not held. The capture protocol is not simulated, and the simulations have no cell delays beyond 10 ps on each register, so shift timing rests on the shift mode's timing run. The BIST run length is checked only to within the 256-cycle margins of steps 8 and 10. No SVF or STIL file is written.
