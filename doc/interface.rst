Handan-TRM interface
====================

This manual gives what is seen at the ports and registers of ``handan_trm``, fully enough to verify the block from. The function, the hashes and the pipeline are given in the specification (*Handan-TRM specification*). ``LANES`` is 6, and lane ``k`` owns the slices ``[64k+63:64k]``, ``[8k+7:8k]``, ``[16k+15:16k]``, ``[11k+10:11k]`` and bit ``k`` of its buses.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``s_axis_tdata``
     - in
     - 64 x LANES
     - ``clk``
     - name bytes, byte ``i`` in bits ``8i+7:8i``
   * - ``s_axis_tkeep``
     - in
     - 8 x LANES
     - ``clk``
     - valid bytes, contiguous from byte 0
   * - ``s_axis_tlast``
     - in
     - LANES
     - ``clk``
     - last beat of a name
   * - ``s_axis_tuser``
     - in
     - 16 x LANES
     - ``clk``
     - flow tag, taken from the last beat
   * - ``s_axis_tvalid``
     - in
     - LANES
     - ``clk``
     - beat offered
   * - ``s_axis_tready``
     - out
     - LANES
     - ``clk``
     - beat taken at this edge if valid, from a register
   * - ``verdict_valid``
     - out
     - LANES
     - ``clk``
     - one cycle for each verdict, no backpressure
   * - ``verdict_tag``
     - out
     - 16 x LANES
     - ``clk``
     - flow tag of the name
   * - ``verdict_match``
     - out
     - LANES
     - ``clk``
     - a rule matched
   * - ``verdict_rule``
     - out
     - 11 x LANES
     - ``clk``
     - rule number, 0 without a match
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - byte from the previous node
   * - ``ring_in_first``
     - in
     - 1
     - ``ring_clk``
     - the byte is the first of a packet
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - byte offered
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - byte taken at this edge if valid, from a register
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - byte to the next node
   * - ``ring_out_first``
     - out
     - 1
     - ``ring_clk``
     - the byte is the first of a packet
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - byte offered
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - the next node takes the byte
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     -
     - ring clock and reset, active low
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - ``tck``
     - IEEE 1149.1 test access port, ``trst_n`` active low and asynchronous
   * - ``tdo``, ``tdo_en``
     - out
     - 1 each
     - ``tck``
     - test data out and its enable, both changing on the falling edge of ``tck``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - ``clk`` or ``ring_clk``
     - scan chains, ``scan_out`` low in the RTL
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held low in functional use
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     -
     - core clock and reset, active low

Output values between transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output is driven from a register. ``verdict_tag``, ``verdict_match`` and ``verdict_rule`` change only in a cycle in which ``verdict_valid`` is high and hold their values otherwise. ``ring_out_data`` and ``ring_out_first`` hold their values while ``ring_out_valid`` is low and while a byte waits for ``ring_out_ready``. ``tdo`` holds its value outside the Shift-IR and Shift-DR states. After a core reset the verdict outputs are 0, and after a ring reset the ring outputs are 0.

Streams
-------

A lane takes a beat at the rising edge of ``clk`` at which ``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` follows the acceptance rule of the specification exactly: with ``busy`` as defined there, it is high at edge ``e`` when the lane is taking beats and ``busy <= e-1``. A lane is taking beats when it is enabled, or when it is inside a name at the moment its enable is cleared. A core reset puts every lane into the discarding state, which is left when a discarded beat with ``TLAST`` is taken, or when the write that enables the lane sets its restart-at-boundary bit. An enabled lane that is discarding holds ``TREADY`` high, takes no T cycle and gives no verdict. A LANE_ENABLE write that sets a lane's restart-at-boundary bit ends that lane's discarding, whether or not the lane was enabled before. A lane that is discarding when its enable is cleared holds ``TREADY`` low at once, and goes on discarding when it is enabled again. ``TREADY`` is low while the core is in reset.

The verdict of a name is presented with ``verdict_valid`` high in the cycle that follows the twelfth rising edge after the edge that accepted the name's last beat. Each name gives exactly one verdict, in the order of the names, except a name cut by a core reset and the names discarded after one, which give none. A beat with no valid bytes is allowed, and a name of such beats has no token.

Registers
---------

Registers are 32 bits wide at 16-bit byte addresses. They are reached over the ring. Unused bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - read
     - ``0x4854_0100 + LANES``
   * - 0x0004
     - LANE_ENABLE
     - read, write
     - ``[LANES-1:0]`` enable of each lane; on write, ``[16+LANES-1:16]`` restart-at-boundary of each lane (reads 0)
   * - 0x0008
     - STATUS
     - read
     - ``[LANES-1:0]`` lane idle, ``[8+LANES-1:8]`` lane discarding, ``[16]`` TABLES_INVALID, ``[17]`` BIST running, ``[18]`` table command busy
   * - 0x000C
     - CONTROL
     - write
     - ``[0]`` write 1 to clear TABLES_INVALID
   * - 0x0010
     - DICT_SEED
     - read, write
     - ``[31:0]`` dictionary seed ``S``
   * - 0x0014
     - TRANS_SEED
     - read, write
     - ``[10:0]`` transition seed ``T``
   * - 0x0018
     - TABLE_INDEX
     - read, write
     - ``[10:0]`` entry, ``[12]`` table (0 dictionary, 1 transition), ``[18:16]`` lane read by a read command (a lane of ``LANES`` or more reads 0)
   * - 0x001C
     - TABLE_DATA_LOW
     - read, write
     - entry bits ``[31:0]``
   * - 0x0020
     - TABLE_DATA_HIGH
     - read, write
     - ``[6:0]`` entry bits ``[38:32]``
   * - 0x0024
     - TABLE_COMMAND
     - write
     - ``[1:0]``: 1 writes TABLE_DATA to the entry in every lane, 2 reads the entry of the selected lane into TABLE_DATA, 3 clears both tables in every lane, 0 does nothing. A write command is answered at once, a read command once TABLE_DATA holds the entry, and a clear once it has ended, about 2,075 ``clk`` cycles (2.4 us) after the request's last byte, so a ring master's time-out must be longer. While the clear runs, the node holds the ring.
   * - 0x0100 + 0x20k
     - NAMES(k)
     - read
     - verdicts given by lane ``k``
   * - 0x0104 + 0x20k
     - TOKENS(k)
     - read
     - token ends stepped by lane ``k``
   * - 0x0108 + 0x20k
     - MATCHES(k)
     - read
     - verdicts of lane ``k`` with match 1
   * - 0x010C + 0x20k
     - STALLS(k)
     - read
     - cycles in which lane ``k``'s LANE_ENABLE bit is set, ``TVALID`` is high and ``TREADY`` is low

Counters are 32 bits, count from 0 after a core reset and wrap. A read returns the value at the cycle in which the core performs it. The seeds and the tables have no reset, so software writes them after power-up. A core reset sets TABLES_INVALID and clears every lane enable. A read of an address that is not in the map, or a write to a read-only one, returns the status no-register. A read of CONTROL or TABLE_COMMAND returns done with 0.

Refused writes
~~~~~~~~~~~~~~

A refused write changes nothing and returns the status refused.

.. list-table::
   :header-rows: 1

   * - write
     - refused while
   * - DICT_SEED, TRANS_SEED, TABLE_COMMAND
     - a lane is enabled or not idle, a table command is busy, or BIST is running
   * - LANE_ENABLE
     - BIST is running, or it sets an enable while TABLES_INVALID is set or a table command is busy
   * - CONTROL
     - BIST is running

A lane enable that is set takes effect before the first byte of the write's response is presented on ``ring_out``. A lane enable that is cleared takes effect at the next name boundary of that lane. The lane then shows idle once its last verdict has left, within 16 cycles of the last beat of the name.

Ring packets
------------

Packets are sequences of bytes, the first marked by ``ring_*_first``. A node takes a byte at the rising edge of ``ring_clk`` at which valid and ready are both high. Valid may be low between any two bytes of a packet.

.. list-table:: Packets
   :header-rows: 1

   * - packet
     - bytes
   * - read request
     - ``{4'h1, hop}``, address ``[15:8]``, address ``[7:0]``
   * - write request
     - ``{4'h2, hop}``, address ``[15:8]``, address ``[7:0]``, data ``[31:24]``, ``[23:16]``, ``[15:8]``, ``[7:0]``
   * - response
     - ``{4'h8, 4'h0}``, status, data ``[31:24]``, ``[23:16]``, ``[15:8]``, ``[7:0]``

A node takes a request whose hop count is 0, performs it and sends a response onward, with read data for a read and zeros for a write or an error. It forwards a request with a hop count above 0 with the count decremented, and it forwards every other packet unchanged. While it performs its own request, and until the last byte of its response is on ``ring_out``, the node holds ``ring_in_ready`` low, so packets leave in the order in which they arrived. It never interleaves the bytes of two packets on ``ring_out``. A request with fewer bytes than its command needs is cancelled by the next marked byte and gives no response. A node forwards a request for a node further on byte by byte, so such a request is cancelled by the node that it addresses. Bytes past its length are dropped.

.. list-table:: Response status
   :header-rows: 1

   * - code
     - status
   * - 0
     - done
   * - 1
     - core in reset; nothing was done, except that a clear command cut by the reset may have cleared part of the tables (TABLES_INVALID is then set by the reset)
   * - 2
     - refused, nothing done
   * - 3
     - no register

TAP
---

The instruction register is 4 bits and captures ``4'b0101``. Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0x1
     - IDCODE
     - 32 bits, ``0x1485_406F``
   * - 0x2
     - TEST_CTRL
     - 1 bit, test mode
   * - 0x3
     - BIST_CTRL
     - ``4 + 2 x LANES`` bits
   * - 0xF and every other code
     - BYPASS
     - 1 bit, captures 0

BIST_CTRL captures ``[0]`` start as last written, ``[1]`` running, ``[2]`` done, ``[3]`` refused and ``[4+2k]`` and ``[5+2k]`` the fail flags of lane ``k``'s dictionary and transition macros. Update-DR takes the start bit from bit 0 and ignores the rest. A start bit that rises begins a run, or sets refused if a run may not start. A core reset ends a run. A start bit that is set while the core is in reset, or is still set when a core reset ends, shows refused until it is cleared, and no run starts from it. A start bit set within one ``clk`` period of the rise of ``rst_n`` either begins a run or shows refused. Clearing the start bit ends or abandons the run and clears done and refused. The fail flags are valid while done is set and keep their values until the next run starts. TEST_CTRL's update sets the test mode. A TAP reset clears the start bit and the test mode.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table command against a lookup
     - cannot meet, because a table command is refused unless every lane is disabled and idle, and a write that sets a lane enable is refused while a table command is busy
   * - table or seed write while a lane is busy
     - refused; the lane and the tables are unchanged
   * - lane enable cleared in mid-name
     - the lane finishes the name, gives its verdict in its slot, then holds ``TREADY`` low and shows idle
   * - BIST start during traffic or during a table command
     - refused; the BIST_CTRL refused bit is set and no macro is touched
   * - BIST start and a ring write in the same cycle
     - the BIST start is taken and the write is refused
   * - table command, seed write or lane enable during BIST
     - refused
   * - ring request to a core in reset
     - answered with status core-in-reset; nothing is done, and the request is not done later
   * - core reset during a ring transfer, in any cycle
     - the access is done once or not at all, and its response says which: done (with the read data of the access) or core in reset
   * - ring reset during a transfer, in any cycle
     - the packet is lost; an access that the core has seen is completed once with the address and data that were sent, and its response is lost
   * - ring reset in mid-packet passing through
     - the bytes of that packet left in the node are dropped; the next node cancels the partial packet at the next marked byte
   * - TAP reset during BIST
     - the run stops, the collars return to the lanes, TABLES_INVALID stays set
   * - core reset during a name
     - no verdict for that name; after the reset the lane discards the rest of the name unless restart-at-boundary is set
   * - reads of two counters, or of a counter as it counts
     - order is free; each read returns the counter at the cycle the core performs it
