Handan-TRM specification
========================

Handan-TRM is the token regex matcher of the DNS and URL filtering chip. It takes host names and URL paths from the packet parsers on ``LANES`` AXI4-Stream lanes, splits each name into tokens, turns each token into an identifier through a hashed dictionary, steps a table-driven automaton on the identifiers, and emits one verdict for each name to the policy engine at a fixed number of cycles after the name's last beat. It is one flat level, ``handan_trm``, implemented in ASAP7 at 850 MHz. ``LANES`` is 6, chosen at the first synthesis as the count nearest to 50,000 placed cells (see `Sizes and margins`_). The ports, registers, ring packets and TAP registers are given in the interface manual (*Handan-TRM interface*).

Function
--------

Bytes and tokens
~~~~~~~~~~~~~~~~

Byte ``i`` of a beat is ``TDATA[8i+7:8i]``. The valid bytes are those whose ``TKEEP`` bit is set, contiguous from byte 0, so a beat holds 0 to 8 bytes. Bytes are taken in order of arrival, and a name ends with the beat that has ``TLAST`` set.

Every byte is folded to lower case (0x41 to 0x5A become 0x61 to 0x7A). A folded byte in 0x30 to 0x39 or 0x61 to 0x7A is a token character. Every other byte is a delimiter. A token is a maximal run of token characters within one name, and it can span any number of beats.

A token ends at a delimiter whose preceding byte in the name is a token character, and at the end of a name whose last byte is a token character. Runs of delimiters therefore produce no empty tokens. A beat other than the last of a name holds at most four token ends (a delimiter at bytes 0, 2, 4 and 6). A last beat holds at most five, the fifth being the end of the name.

Dictionary hash
~~~~~~~~~~~~~~~

The dictionary hash is defined on the folded token bytes ``t[0] .. t[n-1]`` (``n`` at least 1), aligned to the token's first byte and independent of where the token lies in the beats.

1. The token is cut into 8-byte blocks ``B[k]``, ``k = 0 .. m`` with ``m = (n-1) div 8``. Byte ``t[8k+i]`` is placed at bits ``8i+7:8i`` of ``B[k]``, and the bytes past the end of the token are 0.
2. The fold is ``F = B[0] ror (m) xor B[1] ror (m-1) xor ... xor B[m]``, where ``ror`` is a 64-bit rotation to the right by the given number of bits.
3. The seeded finaliser uses the 32-bit dictionary seed ``S`` and two rounds. With ``K = {S, S}`` (the seed in both halves), ``X = R(R(F xor K, 3, 17), 29, 47)``.
4. ``R(x, a, b)`` first forms ``y = x xor (x rol a) xor (x rol b)`` and then returns ``z`` with ``z[i] = y[i] xor (not y[(i+1) mod 64] and y[(i+2) mod 64])``.
5. ``H = X[38:0] xor X[63:39]`` (the upper 25 bits zero-extended). The dictionary address is ``H[10:0]`` and the fingerprint is ``H[38:11]``.

The fold is linear, so it can be built one beat at a time, and the round function is not, so the seed changes which tokens share an address. The two rounds use different rotations, because with equal ones a change of one bit in a short token left the address unchanged for a quarter of the seeds. With these rotations two tokens that differ in one character share an address for about 1/1800 of the seeds on average, close to the 1/2048 of a random function. Tokens of up to 8 bytes have distinct folds. Longer tokens can share a fold, since the fold is linear, and such tokens then share address and fingerprint under every seed (``aaaaaaaab`` and ``caaaaaaac``, for example). The compiler rejects a rule set with two such tokens, and a name can carry a crafted alias of a rule token longer than 8 bytes. In hardware the running fold is kept relative to the token's current block. When a beat adds bytes to the next block, the running value is rotated right by one bit before the new block's bytes are added, which gives the rotation of step 2 without a barrel shifter.

Tables
~~~~~~

Each lane owns one dictionary macro and one transition macro of 2048 words of 39 bits, and every lane holds the same tables.

.. list-table:: Dictionary entry
   :header-rows: 1

   * - bits
     - field
   * - 38:11
     - fingerprint
   * - 10:0
     - identifier

A lookup reads the entry at the token's address. It hits when the entry's fingerprint equals the token's, and the identifier is then the entry's. On a miss the identifier is 0, which means any other token. An empty entry is all zeros, so a token with a fingerprint of 0 at an empty entry also gets identifier 0.

.. list-table:: Transition entry
   :header-rows: 1

   * - bits
     - field
   * - 38:23
     - check, ``{5'b10110, identifier}``
   * - 22:12
     - next state
   * - 11
     - accept
   * - 10:0
     - rule number

The transition address is ``state xor identifier xor T`` over 11 bits, where ``T`` is the 11-bit transition seed. An entry hits when its check equals ``{5'b10110, identifier}``. The marker bits make an all-zero entry miss for every identifier. Given the address and the identifier only one state can have produced it, so a hit is exact.

Automaton and verdict
~~~~~~~~~~~~~~~~~~~~~

Each name starts in state 0, the start state, with no match. For each token in order, the identifier is looked up and the transition entry is read. On a hit the state becomes the entry's next state, and if the entry's accept bit is set and the name has no match yet, the name takes match 1 and the entry's rule number. On a miss the state returns to 0.

The verdict of a name carries the flow tag (``TUSER`` of its last beat), the match bit and the rule number, or match 0 and rule 0. A name with no token gets match 0 and rule 0 in its slot. Rule numbers 1 to 2047 are used by the rule compiler. An accepting entry with rule 0 gives match 1 and rule 0.

The reference model (``model/trm_model.py``) implements this section bit-exactly and gives every verdict and its slot for any stream. The rule compiler (``model/rule_compiler.py``) uses the same definitions.

Rule compiler
~~~~~~~~~~~~~

A rule is a number and a sequence of token patterns, each a literal token or ``*`` (any one token). A rule matches a name where its patterns match consecutive tokens of the name. The compiler builds a deterministic automaton over the identifiers of the literal tokens and identifier 0, by subset construction, and omits every transition that leads back to state 0, because the hardware returns there on a miss. An entry that completes a rule has its accept bit set, carries the lowest rule number completed there and leads back to state 0, because only the first accepting transition of a name counts.

The dictionary holds at most 192 distinct tokens. A random single-probe table of 2048 entries holds ``N`` keys without a collision with probability of about ``exp(-N^2 / 4096)``, which for 192 keys is 1.2e-4. The compiler tries dictionary seeds in a fixed order until every token has its own address, and it rejects a token set over 192, or one for which no seed is found within its search bound.

The transition table is packed by state numbering. State 0 keeps number 0, and the other states are numbered in order of decreasing transition count, each taking the lowest free number for which all of its entries fall on free addresses. The compiler rejects a rule set whose automaton has more than 2048 states or cannot be packed. Its tests pack a transition table to at least 75% of its entries.

A miss returns to state 0 without reading the token again, so every state other than 0 holds an entry for the first token of every rule. All states then share one set of identifiers, and two states can only be packed side by side when their numbers differ by more than the XOR of any two of those identifiers. The compiler therefore gives first tokens the lowest identifiers. With up to 15 distinct first tokens the head entries leave room for at most 128 states, the other entries lower this further, and a rule set with many distinct first tokens holds fewer states than the fill alone would allow.

Lane pipeline
-------------

Stages
~~~~~~

A beat is accepted at the rising edge at which ``TVALID`` and ``TREADY`` are both high. Cycle ``c`` is the clock period that begins at edge ``c``.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - input
     - ``lane_front``
     - fold and mark the offered beat, count its token ends, decide the next ``TREADY``, load the input register at the accepting edge
   * - T
     - ``lane_tokenizer``
     - fold the bytes up to the next token end into the token hash, finalise it with the dictionary seed and drive the dictionary address through the collar; with the beat's last token end, also fold the bytes after it into the next token's running hash
   * - A
     - ``lane_lookup``
     - read the dictionary, compare the fingerprint, form the transition address and drive it through the collar
   * - B
     - ``lane_automaton``
     - read the transition entry, compare the check, load the next state and note the first accepting transition

The state that sets the amount of the T stage's alignment rotate (the chars left of the held beat, the carried flag and the carried token's offset) is held in five sets of registers that load alike. One set drives the lane masks and the next offset, and each of the other four drives the rotate of 16 bits of the data, so that no single select net spans the whole lane. Every set carries the keep attribute, because synthesis otherwise merges registers with equal inputs, and each copy is written by its own process, because synthesis narrows a vector whose bits all load alike to one bit. The spill flag, which decides whether the running fold and its linear terms are rotated before a beat's bytes are added, is likewise formed once for each quarter from that quarter's set, so that it also drives only 16 bits of each.

The A and B stages form the two-cycle automaton step, because the state loaded at the end of B is needed by the next token's A. The token ends of a lane therefore use T cycles at least two cycles apart. A token end whose T cycle is ``c`` has its A cycle in ``c+1``, its B cycle in ``c+2``, and its state loaded at edge ``c+3``.

Acceptance rule
~~~~~~~~~~~~~~~

The input register holds one beat. A beat with ``k`` token ends uses ``max(1, k)`` T cycles. The bytes after a beat's last token end are folded in the same cycle as that end, so a trailing part costs no cycle of its own. The lane keeps two times:

* ``busy``, the last T cycle of the held beat;
* ``next``, the earliest cycle in which the next token end may use T, which is the last token end's T cycle plus 2.

When a beat with ``k`` token ends is accepted at edge ``a``, its first token end uses T in cycle ``f = max(a, next)``, and the others in ``f+2``, ``f+4`` and so on. Then ``busy = f + 2(k-1)`` and ``next = busy + 2``. A beat with no token end uses T in cycle ``a``, so ``busy = a``, and ``next`` is unchanged.

``TREADY`` is high at edge ``e`` exactly when the lane is taking beats and ``busy <= e-1``, so that the input register is free. This also gives ``next <= e+1``, because ``next`` is never more than ``busy + 2``, so the first token end of any beat starts at the accepting edge or one cycle later. The decision for edge ``e+1`` is made at edge ``e`` from the beat offered at edge ``e`` itself, through logic between the west ports and the ``TREADY`` register, so no path runs from an input port to an output port.

With tokens of 16 bytes or more, token ends are at least 17 bytes and so two beats apart, and the lane takes a beat every cycle wherever they end. With shorter tokens the lane takes one token end every two cycles.

Latency
~~~~~~~

The verdict of a name is loaded into the lane's output registers at the twelfth rising edge after the edge ``a`` that accepted its last beat, for every name. The acceptance rule starts a last beat's first token end at ``a`` or ``a+1``. Its fifth token end then uses T at ``a+9`` at the latest, and its state is loaded at ``a+12``, the edge at which the verdict is loaded. A last beat with fewer token ends finishes earlier, and the verdict is held in ``lane_verdict`` until its slot. The verdict ports change only at a slot, so every verdict leaves exactly 12 cycles after its last beat was accepted.

No stage can be added on the lane path without breaking this bound, so the long paths are kept within their cycle by placement and by the logic depth given under `Sizes and margins`_.

Throughput
~~~~~~~~~~

A lane takes 8 bytes a cycle with tokens of 16 bytes or more, so the block takes ``8 * LANES`` bytes a cycle, 48 at six lanes, or 41 GB/s at 850 MHz. The requirement of 40 bytes a cycle is met with one lane to spare. The sustained workload of the testbench measures it with names whose tokens end at every byte offset of a beat.

Lane enable and idle
~~~~~~~~~~~~~~~~~~~~

A lane takes beats only while it is enabled. A cleared enable takes effect at the next name boundary: the lane takes beats up to and including the last beat of the current name and then holds ``TREADY`` low. Once its last verdict has left, the lane shows idle. Table and seed writes are refused unless every lane is disabled and idle, so no name is matched against two rule sets.

After a core reset each lane discards beats through the first beat with ``TLAST``, without a verdict or a count, unless the register write that enables it also sets the lane's restart-at-boundary bit, which says that the source restarts at a name boundary. While discarding, the lane holds ``TREADY`` high. This keeps the tail of a name that was cut by the reset from being matched as a new name.

Registers, tables and the ring
------------------------------

The control port is an 8-bit register ring on its own clock, ``ring_clk`` at 250 MHz. A packet starts with a byte marked by ``ring_in_first``. The ring node of each matcher decodes packets from ``ring_in``, passes on what is not addressed to it, and sends its answers onward on ``ring_out``. A matcher is addressed by a hop count that each node decrements, so the four matchers of the chip need no strap pins. Both ring interfaces are flow-controlled by a ready that is driven from a register, so a node that is in reset or busy stalls the ring without losing bytes.

The first-byte marker lets a node find the next packet after its own reset. A node leaves reset discarding bytes until a marked byte, and a marked byte in the middle of a packet cancels the partial packet. A packet that is cut by a reset of any node on its way is lost, and the ring master retries it after its time-out.

Register accesses cross to the core through a four-phase request and acknowledge handshake with two-flop synchronizers on both signals. The address and write data are held stable while the request is high, and the read data and status while the acknowledge is high. These holding registers have no reset. They are loaded only for a new transfer, after the previous request and acknowledge have both returned low, so a reset of either side can never change data that the other side is still using.

The ring node sees the core reset through a synchronizer. While the core is in reset, the node answers this matcher's requests with the status core-in-reset and withdraws a pending request. The core acts only on a request that it has seen low after its reset ended, so a request is never done twice. The core's acknowledge register has no reset, and the node waits one more ``ring_clk`` cycle after it sees the core reset before it withdraws a pending request. An acknowledge raised just before the reset therefore still reaches the node, and an access that was done is never reported as core-in-reset. This relies on the two crossings (acknowledge and core reset) having delays well under one ``ring_clk`` period, which their maximum-delay constraints hold.

A lane is idle when it is disabled, holds no beat, has no step in its pipeline and has no verdict waiting for its slot. An enabled lane that waits for traffic is not idle.

Tables are written through an indirect port and broadcast to every lane. A table command uses the macros only while every lane is disabled and idle, and no lane can be enabled while it is busy, so it never meets a lookup. A clear command writes zeros to every entry of both tables in 2048 cycles. A write command is answered at once, a read command once TABLE_DATA holds the entry, and a clear once it has ended, about 2,075 ``clk`` cycles (2.4 us) after the request's last byte, so a ring master's time-out must be longer. While the clear runs, the ring node holds the ring.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.176 ns
     - lanes, macros, ``config_hub``, ``mbist_controller``
   * - ``ring_clk``
     - 4.0 ns
     - ``ring_node``
   * - ``tck``
     - 20 ns
     - ``jtag_tap``, with ``tdo`` and ``tdo_en`` launched on the falling edge

The three clocks are mutually asynchronous. Every crossing goes through a ``sync_2ff`` or ``reset_sync`` wrapper, or is held data qualified by a synchronized handshake, and keeps a bounded delay in the constraints. Each macro is clocked through a clock gate of its own, and the gates hang on the lanes' register clock tree, not on a separate macro tree, because the T stage leaves no room for a macro clock that arrives early.

``clk`` and ``ring_clk`` may run slower than their rated periods in any ratio. ``rst_n`` is then held for at least 3 ``ring_clk`` and 11 ``clk`` periods, and ``ring_rst_n`` for 3 ``ring_clk`` periods.

Each lane's pipeline runs on a gated clock from its ``clock_gate``, which opens while the lane is enabled, busy, in reset or addressed by a table command. The collars run on the ungated clock.

Each ``sram_2048x39`` puts a ``clock_gate`` in front of its macro's clock pin. Its enable is the chip enable as it leaves the collar, and its test enable is ``scan_en``. The macro's Liberty charges about 1.35 pJ on every clock edge whether the macro is read or not, and under full-rate traffic a macro is enabled in about 28% of cycles, so the gate removes most of the macro's clock power. An edge reaches the macro only in a cycle in which it is read or written, so between accesses its read data holds the last word read. The design uses read data only in the cycle after a read.

.. list-table:: Macro clock gate by mode
   :header-rows: 1

   * - mode
     - chip enable
     - gate
   * - ``func``
     - the lane's lookup, or a table command
     - open in each cycle of an access
   * - ``shift``
     - held low by the test mode
     - open in every cycle (``scan_en`` 1), with no access
   * - ``capture``
     - held low by the test mode
     - shut, so the macro is not clocked
   * - ``bist``
     - the BIST controller's enable
     - open in every cycle of the march except its settling element
   * - ``tap``
     - as the TAP sets the test mode and the collar select
     - as in the mode that those settings give

Registers that load seldom sit behind a ``clock_gate`` of their own, which opens only in a cycle in which they load. Each enable is formed from registers through a few gates, so it settles early in the cycle. Every such gate takes ``clk``, the verdict slots' gates too, because a second gate level behind the lane's gate made the tree builder clock every other register later to match. A valid name in the stage before keeps the lane's gate open, so a verdict stage loads at the same edges either way.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - the gate opens when
   * - ``lane_verdict``
     - stage 0 tag
     - the last beat of a name is taken (``beat_new`` and ``beat_last``)
   * - ``lane_verdict``
     - stage k tag, done, match and rule, for k from 1 to 10
     - stage k-1 holds a valid name
   * - ``lane_counters``
     - each 32-bit counter
     - the counter increments, or the core reset
   * - ``trm_lane``
     - ``table_read_data``
     - ``table_read_pending``
   * - ``config_hub``
     - ``dict_seed``, ``trans_seed``
     - a write of DICT_SEED or TRANS_SEED has started
   * - ``config_hub``
     - entry, table and lane of TABLE_INDEX
     - a write of TABLE_INDEX has started, or the core reset
   * - ``config_hub``
     - TABLE_DATA
     - a write of TABLE_DATA_LOW or TABLE_DATA_HIGH has started, a table read ends, or the core reset

The hub's seed and table registers are written one edge after the access starts, from a registered write strobe, so that their gates open on a register. No port can see the delay, because nothing reads these registers in that cycle, and the ring node sees the acknowledge only through its synchronizer and holds the write data until then. The restart bits and the macros' ``table_index`` are used at the edge after their access starts, so they stay on ``clk``.

A verdict stage without a valid name keeps stale data, which is never read, because a stage's data are used only with its valid bit and a result is given only to a valid stage that waits for one. Port registers are never behind such a gate, since a gate in a port register's clock path moves its arrival against the port skew limit. The verdict port registers therefore stay on the lane clock, and the stall register of ``lane_counters``, which samples the west port, stays on ``clk``.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge, and the flow's tree builder balances the ungated register tree against the lanes' gated trees from there. The tree builder would put the macro clock gates on the early tree of the lane clock gates, which reaches them 200 to 300 ps before the lane registers, so their clock pins leave the clock net before the tree is built. After the tree, each macro clock gate stands beside its macro's clock pin and drives it alone, sized up to ``ICGx8DC`` for the pin's 25 fF, and it joins the register tree on the leaf within 40 um whose registers come nearest the mean arrival of the port registers. Gate and wire clock each macro about 45 ps after that leaf at the slow corner, which takes the place of the 55 ps buffer that delayed each dictionary before the gates were added. The transition macros are clocked as late, which the B stage pays for.

The register clock gates (verdict slots, counters, table read register, hub registers) are fed from ``clk`` itself and would each leave the tree builder a small tree of three to five buffers, which it balanced by taking the whole register tree about 100 ps later. Their registers therefore move onto the gate's clock net before the tree is built, so that the tree builder clusters them with their neighbours as plain sinks. After the tree, each gate hangs on the leaf net that clocks most of its registers, stands at the median of their places and drives them itself, sized up to ``ICGx8DC``, so its registers are clocked about 40 ps after that leaf. Registers more than 30 um from the gate share a buffer in their own middle, unless they are more than half of them, because the registers of one verdict slot can lie in two groups about 95 um apart, and a gate between them drove a wire whose far clock pins came over the slew limit. The dictionary and transition seed gates take the net above that leaf instead, one buffer sooner, because the seed registers launch into every lane's T stage. The upper tree stays as it was built, because a gate hung on a leaf buffer's input lengthened a net whose far leaves then came up to 250 ps late, more at FF than at SS.

The ungated registers that face a port, such as ``u_front.discarding`` in the west band and some of a lane's counters, are too few for a leaf of their own, so the tree builder hangs them on leaves of distant slices, up to 200 ps after the other port registers. After the tree is built, each such register more than 20 ps from the mean arrival of the port registers gets a leaf buffer beside it. The leaves of a band or a lane's slice within 80 um share a band buffer, and the band buffer is fed from the net of the ungated tree whose arrival brings its registers nearest that mean. A band buffer more than 100 um from that net stands halfway along the wire, and a band that no net brings nearer the mean keeps its leaves from the tree builder. A register clock pin whose slew is over 45 ps at the slow corner gets a buffer of its own beside it on the same leaf net, so that register is clocked one buffer later than its leaf. Port registers are left on their leaves. A leaf whose port registers come more than 15 ps before their mean on average gets a buffer in front of all its loads (about 30 ps at SS), and a second one if it is still that early, once after the tree and again on the legal placement after repair, because the tree builder balances the lanes' gated trees against the register tree only coarsely. A macro clock gate more than 40 um from every leaf is fed by a repeater beside the nearest leaf buffer, on that buffer's input net. Fed straight from those nets, the long wires of the macro and slew buffers slowed the edges of nets that already fed several leaves to up to 366 ps. The buffers that drive other buffers or clock gates keep about 2 um of free row on each side, and one of two such buffers within 5.4 um across and four rows up or down moves 5.4 um aside, because two of them one above the other in a channel made the worst point of the VSS drop (22.5 mV, where one of them moved 6 um aside gave 14.8 mV).

Sign-off holds the port registers of each clock within 5% of the period (58.8 ps for ``clk``) of the mean arrival of every register of that clock at every corner, and every register clock pin under 60 ps of slew at the typical corner. That mean is taken midway between the early and the late arrival of every register. In the first routed run of release 1.1 it lay about 14 ps after the mean of the port registers alone, and sign-off read the earliest port registers about 24 ps before the late arrival that the flow reads, which is about the 5% early derate. The early side therefore binds, and a port register 32 ps before the port register mean at the clock tree stage came 63.8 ps before the mean at sign-off. At the clock tree stage, with wires estimated from the placement, the mean of every register came 44 ps after the port register mean, against 14 ps at sign-off, so the stage steers the port registers by their own mean and holds the early side to 15 ps. The ECO stage then reads the routed arrivals with the helper that the constraints use for the mean, which gives sign-off's figures, and puts a buffer in front of the loads of each leaf whose port registers come more than 50 ps before the mean.

Resets
~~~~~~

Each reset is taken through a two-flop synchronizer of its domain. For ``rst_n`` and ``ring_rst_n`` both the assertion and the release pass through the synchronizer, which samples the reset input on the rising edge of its clock, and the functional flip-flops take a synchronous reset from one register stage after the synchronizer, so every one of them can be a scan flip-flop and the reset tree is an ordinary timed path. The port handshakes (``s_axis_tready``, ``verdict_valid``, ``ring_in_ready``, ``ring_out_valid``) are cleared from the synchronizer output itself, one cycle before the logic behind them enters reset, and rise only after it has left, so no port takes or gives a transfer while the logic behind it is in reset. Counting the first rising edge after the reset input falls as edge 1, the synchronizer output rises after edge 2, the port handshakes are low from edge 3 (a transfer can still complete at edges 1 to 3), and the logic is cleared at edge 4. The release follows the same count.

``trst_n`` resets the TAP asynchronously, as IEEE 1149.1 requires. Its synchronizer clears at once, and its release is synchronized to ``tck``, so the TAP state, the instruction register and the TEST_CTRL and BIST_CTRL registers reach their reset values without any ``tck`` edge. At power-up with ``tck`` idle and ``trst_n`` low, the block therefore starts in functional mode with no BIST request.

.. list-table:: Resets alone
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 12 ns (3 ``ring_clk`` periods, about 10.2 ``clk`` periods)
     - lanes, lane enables (set to discard), counters, ``config_hub``, a BIST run, and it sets TABLES_INVALID
     - tables, seeds, the ring node, the TAP
   * - ``ring_rst_n``
     - 12 ns (3 ``ring_clk`` periods)
     - the ring node and any packet passing through it
     - the core, including an access that the core has already begun
   * - ``trst_n``
     - 10 ns, with no ``tck`` edge needed
     - the TAP, test mode and the BIST request, so a BIST run stops
     - the core and the ring

The core reset lasts at least three ``ring_clk`` periods so that the ring node always sees it, and this also covers the core's own synchronizer, reset stage and pipeline, which clear in four ``clk`` cycles. A ring reset must cover two synchronizer stages and the node's reset stage. A TAP reset needs only the asynchronous clear.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``tck``
     - held values
   * - ``func``
     - 1.176 ns
     - 4.0 ns
     - 20 ns
     - test mode 0, ``scan_en`` 0, collars on the lanes
   * - ``shift``
     - 10 ns
     - 10 ns, in phase with ``clk``
     - 20 ns
     - test mode 1, ``scan_en`` 1
   * - ``capture``
     - 1.176 ns
     - 4.0 ns
     - 20 ns
     - test mode 1; ``scan_en`` free, its tree timed to the 10 ns shift cycle
   * - ``bist``
     - 1.176 ns
     - 4.0 ns
     - 20 ns
     - test mode 0, collars on the BIST controller
   * - ``tap``
     - 1.176 ns
     - 4.0 ns
     - 20 ns
     - ``scan_en`` 0, test and BIST controls free

The test mode is bit 0 of the TAP's TEST_CTRL register, carried to the block through ``u_test_mode_buffer``. It is treated as static, because it changes only while the core clocks are stopped. In test mode the macros' chip enables are held low, so scan cannot corrupt the tables, and BIST cannot start. The macro clock gates are then shut in capture and opened by ``scan_en`` in shift. The collar select is carried from ``mbist_controller`` through ``u_bist_select_buffer``.

Test
----

Scan
~~~~

Every functional flip-flop is a scan flip-flop, in twelve chains stitched in placement order after global placement, within 1% of the mean chain length and with no hop between neighbours longer than 50 um. The reset synchronizers, the ``sync_2ff`` stages and the TAP are the only flip-flops outside the chains. A lockup latch is placed wherever a chain passes from the ``clk`` domain to the ``ring_clk`` domain or back, and both clocks are driven by the tester in phase during shift. Clock gates are ICG cells behind ``clock_gate``, with the test enable on ``scan_en``, so every gated register shifts. The macro clock gates are among them, and in shift the macros are clocked with their chip enables low. Scan ports are declared in the RTL with ``scan_out`` tied low, and the flow connects them. The placer buffers the ports before the chains exist, so the stitch gives each ``scan_in`` a buffer of its own beside the port, and each ``scan_out`` that its tie cell drove straight a buffer between its chain's last cell and the port.

Spare cells
^^^^^^^^^^^

Spare cells let a later fix be made in metal alone. They are placed after global placement, before the chains are stitched, in 58 groups over the six lane channels and the west, east, north and south bands (four in each channel, six in each of the west, east and south bands, 16 in the north band). A group holds three ``NAND2x1``, three ``NOR2x1``, two ``INVx2``, one ``BUFx2``, one ``AO22x1`` (the multiplexer, with a spare inverter for its select) and a ``TIELOx1`` that ties every input. Their outputs are left open, and the gates and tie nets are do-not-touch, so repair never uses, sizes or removes them. A group that lies within 20 um of a scan cell of its own region on ``clk`` also holds a spare flip-flop, an ``SDFHx1`` beside that cell with D tied low, its clock on ``clk`` (the tree builder gives it the nearest leaf) and SE on ``scan_en``. The spare flip-flops are stitched into the chains like every other scan cell and count in their balance. The south and east bands hold no scan cell, so their groups have gates alone. Every spare instance name starts with ``spare_`` (``spare_REGION_GROUP_KIND_INDEX``), and the size and SLVT figures count the spares apart from the design's cells. ``make spare-list`` lists every spare with its cell, place and connections from the final database for the hand-off, and fails if a spare was removed, resized, untied or moved out of its region.

``scan_en`` reaches about 5,200 pins, the SE pin of every scan flip-flop and the test enable of every clock gate, through a buffer tree that is built after detailed placement in place of the one that repair made. It has a branch for each lane's slice and for each band that holds scan flip-flops. Leaves of at most 24 pins stand at the centre of their pins, levels of at most six buffers lead up to one driver a branch, and the branch drivers join in threes up to the port buffer. Each buffer is sized for its pins and its wire. The nets stay open to repair, which finds nothing to mend on them, because the tree builder connects a clock gate that it clones to the enable net of the original. Such a clone's test enable then moves to the nearest leaf.

Memory BIST
~~~~~~~~~~~

``mbist_controller`` runs March C- on every macro at once at 850 MHz, which is also the peak-draw case:

``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}``

with all-zero and all-one words. A run takes 10 x 2048 operations, about 20,500 cycles or 24 us. Each ``bist_collar`` compares the read data with the expected word one cycle after each read and keeps a sticky fail flag. The controller's enable passes through the collar to the macro's clock gate, so every macro is clocked in each cycle of the march, as in the peak-draw case. The TAP starts a run through a synchronized request and reads the running, done and refused bits and the fail flags back through synchronizers.

A run starts only while every lane is disabled and idle and no table command is in progress; otherwise it is refused. While it runs, lane enables, table commands, seed writes and the clear of TABLES_INVALID are refused. A passing run leaves both tables all zero, and a failing one leaves them undefined. Either way the run sets TABLES_INVALID, and lanes cannot be enabled until software has loaded the tables and cleared it.

TAP
~~~

``jtag_tap`` is an IEEE 1149.1 controller with a 4-bit instruction register and the data registers BYPASS, IDCODE, TEST_CTRL and BIST_CTRL, given in the interface manual. Scan and BIST are entered through it, because the test mode is not a port.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, in which standard cells and macros fill 54% of the core. It is derived in ``flow/plan.py`` from those two ratios and from the area at RTL freeze (6,938.5 um2 of standard cells and 40,643.7 um2 of macros, second sign-off pass). The core then takes 88,115 um2, about 363.6 x 242.4 um, and with the 1.08 um margin on each side snapped to the site and row grid the die is 365.742 x 244.62 um (89,468 um2, 1.495:1) and the core 363.582 x 242.46 um. RTL freeze was declared at commit ``907660a``.

The twelve macros (20.33 x 166.6 um) stand upright in one row across the middle of the block, in orientations R0, MY, MX and R180 only, because their pins lie on one long edge on M4. Each lane is a vertical slice of the macro row, from lane 0 in the west to lane 5 in the east. In a slice the dictionary macro (MY) and the transition macro (MX) face each other with their pins, and the lane's logic sits in the channel between them. Adjacent lanes meet back to back. The dictionary's read data and the transition table's address lie at the same end of the row, which keeps the A stage short.

The bands are fixed widths and the channel takes what the width leaves. A band of 27 um between the west edge and the macro row holds every lane's ``lane_front`` beside its pins, and only the input register's path crosses the block. The macro row starts 16.2 um above the south edge, where a narrow band holds the scan port buffers and the clock entry. The twelve macros take 244.0 um of the width, so each channel is 14.796 um (snapped down to two sites), and the east band keeps the remaining 6.0 um. The north band takes the height above the macros, 61.8 um, and holds the ring node, the config hub, the TAP, the BIST controller, the reset synchronizers and whatever a lane does not fit into its channel.

.. list-table:: Floorplan at six lanes
   :header-rows: 1

   * - item
     - value
   * - die
     - 365.742 x 244.62 um
   * - core
     - 363.582 x 242.46 um, from (1.08, 1.08) um
   * - west band
     - 27.0 um from the west edge to the first macro
   * - slice
     - 55.456 um (two macros and a channel)
   * - channel
     - 14.796 um between the macros' edges, 12.6 um of rows inside the 1.08 um halos
   * - east band
     - 6.006 um
   * - south band
     - 16.2 um below the macro row
   * - north band
     - 61.82 um above the macro row
   * - bumps
     - 35, seven columns of five, 20 VDD and 15 VSS

A lane's cells (about 1,000 um2) fill about half of its channel's rows beside the macros. Each channel also meets the 92 signal pins of each of its two macros on M4. The lane's region spans the channel's width over the whole core height, so its cells can also take the channel's share of the north and south bands.

Stream pins are on the west edge and verdict pins on the east edge, grouped by lane in lane order, each lane in a sixth of the edge. Lane 5's stream pins and lane 0's verdict pins lie beside the north band, so the lanes that cross the most slices do so over rows, where repeaters can be placed anywhere. The ring and TAP pins are on the north edge, and the scan ports, ``clk`` and ``rst_n`` on the south, with ``clk`` and ``rst_n`` at its middle. The other lanes' input register paths and verdict paths cross the other slices over the macros on M6, the only horizontal signal layer above the macros' M1 to M4 obstructions, with repeaters in the channels.

Signals use M1 to M7. The standard-cell rails are on M1 and M2 and the mesh on M5 and M6. M8 and M9 carry the grid from the bumps and hold no signal. The bumps lie on a 50 um grid at ``(25 + 50i, 25 + 50j)`` um from the die's lower left corner, seven columns (``i`` from 0 to 6) of five. A site is VDD when ``i`` is even and VSS when ``i`` is odd, so the M9 straps through a column of bump centres carry one rail. A column has five straps of 1.9 um, 4 um apart, since M9 may be no wider than 2 um. With one strap of 1.6 um a column and M8 rows of 1.6 um, the median VSS drop at the cells was 8.0 mV at the traffic load, and with these straps and rows 5.1 mV. Each bump feeds its rail at one point, its centre, on the middle strap of its column. The VSS columns stand at 75, 175 and 275 um, so the east edge lies 90.7 um from the nearest VSS column and is fed from one side only. M8 rows (1.9 um) of both rails therefore run every 6.25 um from 6.25 um above the south edge, a VDD row through every bump row with a VSS row 2.9 um above it (wide M8 needs 1.0 um of spacing). They carry four times the current of rows every 25 um for the same drop, so the 90 um to the east edge drops less than the 50 um between columns did with rows every 25 um. M7 straps (0.544 um) of both rails, in pairs every 25 um midway between bump columns (the first at 12.5 um, in the west band), take M8 down to the M6 mesh, so that no cell draws its current more than about 12 um along the mesh. They take about 6% of the M7 tracks.

The router keeps 18 nm between two V1 cuts in every direction, while the deck asks for 23 to 30 nm corner to corner (V1.S.2 to V1.S.4). Many cells draw V1 of their own, inside a pin (the clock gates, the scan flip-flops, XOR2 and XNOR2) or as an obstruction. Before detailed routing, each such library cell gets in the database a V1 obstruction 12 nm wider on each side than each of its cuts, so the router's vias stay at least 30 nm from them. Pin access reads only a cell's own shapes, which is why the obstruction is the cell's and not a blockage of the block. The GDS takes its cells from the library's layout, so the obstructions reach only the router.

Power
-----

Peak draw is the worse of full-rate traffic and BIST on every macro at speed. The macro's Liberty already charges about 2.42 mW at 850 MHz on its clock pin when it is clocked in every cycle, as under BIST, so the sign-off power run adds 0.1 mW a macro to reach 2.5 mW. The static drop limit of 3% at 1.25 times peak draw becomes 2.4% of the supply on each rail at the measured peak. Power and drop are read for both loads: the traffic load over the steady state of the testbench's workload run, and the BIST load over the march of its BIST run. Because the static drop is linear in the load currents, the drop at 1.25 times a load is 1.25 times the drop read at that load, and the worse of the two must stay under 3%.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - synthesized cells
     - 43,214 at six lanes
     - 29,323, 36,469 and 43,214 at four, five and six lanes, about 6,900 a lane and 1,700 shared (run record *Lane count*)
   * - placed cells
     - about 50,000
     - synthesis plus port, repair and hold buffers and the clock tree, 12% to 20%; six lanes come nearest 50,000 at any growth in that range
   * - area and outline
     - 6,938.5 um2 of standard cells, 40,643.7 um2 of macros, 54.0% of the core
     - second sign-off pass, on the frozen RTL: 50,321 placed cells; these areas size the outline of 365.742 x 244.62 um (see `Floorplan`_)
   * - clock period
     - 1176 ps
     - 850 MHz
   * - macro clock to output
     - 240 ps
     - 218 ps in the Liberty, with the 10% derate of a typical-only view
   * - macro input setup
     - 55 ps
     - 50 ps with the 10% derate
   * - T stage
     - about 900 ps of 1086 ps
     - 1176 ps less 35 ps uncertainty and 55 ps macro setup; token-end select, alignment rotate, fold, two finaliser rounds, collar mux and wire
   * - A stage
     - about 650 ps of 1086 ps
     - macro clock to output, fingerprint compare, address XOR, collar mux
   * - B stage
     - about 500 ps of 1120 ps
     - macro clock to output, check compare, state and verdict registers
   * - input stage
     - 578 ps
     - 1176 ps less 530 ps budget, 35 ps uncertainty and about 33 ps register setup
   * - output stage
     - 671 ps
     - 1176 ps less 470 ps budget and 35 ps uncertainty
   * - latency
     - 12 cycles
     - five token ends at two cycles each, plus a late start and the B stage
   * - throughput
     - 48 bytes a cycle
     - 8 bytes a lane at six lanes
   * - flip-flops
     - about 450 a chain
     - about 830 a lane and 425 shared at synthesis, 5,401 in all at six lanes, with scan and lockup latches in twelve chains
