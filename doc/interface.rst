====================
pcs_tx interface
====================

pcs_tx receives MAC entries on its west side at clk_sys, sends 66-bit blocks
with lane numbers to the FEC on its east side at clk_pma, and is configured
through a 32-bit AHB-Lite slave on its south side at hclk. The scan ports are
also on the south side. This document specifies what is seen at these ports
and in the registers, completely enough to verify the block from it.

Ports
-----

Budgets count from the mean clock arrival at the port registers. An input
budget is the external input delay, and an output budget is the external
output delay. Every port sees a BUFx2 driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 17 5 6 5 10 12 45

   * - port
     - dir
     - width
     - side
     - clock
     - budget
     - reset value and behaviour
   * - clk_sys
     - in
     - 1
     - W
     - clock
     -
     - 1.000 GHz, synchronous with the MAC
   * - rst_sys_n
     - in
     - 1
     - W
     - none
     - asynchronous, 1.0 ns bound
     - active low, resets the datapath as given under Resets
   * - mac_valid
     - in
     - 1
     - W
     - clk_sys
     - 450 ps
     - entry in this cycle, ignored while mac_ready is low
   * - mac_channel
     - in
     - 4
     - W
     - clk_sys
     - 450 ps
     - channel of the entry
   * - mac_data
     - in
     - 256
     - W
     - clk_sys
     - 450 ps
     - data of word k in bits 64k+63 to 64k
   * - mac_ctrl
     - in
     - 32
     - W
     - clk_sys
     - 450 ps
     - control flags of word k in bits 8k+7 to 8k
   * - mac_credit
     - out
     - 16
     - W
     - clk_sys
     - 450 ps
     - 0, bit c high for one cycle returns one credit of channel c
   * - mac_ready
     - out
     - 1
     - W
     - clk_sys
     - 450 ps
     - 0, high once every datapath domain is out of reset
   * - clk_pma
     - in
     - 1
     - E
     - clock
     -
     - 781.25 MHz from the serializer PLL through the FEC
   * - rst_pma_n
     - in
     - 1
     - E
     - none
     - asynchronous, 1.0 ns bound
     - active low, resets the datapath as given under Resets
   * - fec_valid
     - out
     - 1
     - E
     - clk_pma
     - 640 ps
     - 0, four blocks in this cycle
   * - fec_block
     - out
     - 264
     - E
     - clk_pma
     - 640 ps
     - 0, block k in bits 66k+65 to 66k, zero while fec_valid is low
   * - fec_lane
     - out
     - 24
     - E
     - clk_pma
     - 640 ps
     - 0, global lane of block k in bits 6k+5 to 6k, zero while fec_valid
       is low
   * - hclk
     - in
     - 1
     - S
     - clock
     -
     - 400 MHz
   * - ahb_hresetn
     - in
     - 1
     - S
     - hclk
     - 1.0 ns
     - active low, asserts asynchronously, released in step with hclk,
       held low over at least three hclk edges at power-up
   * - ahb_hsel
     - in
     - 1
     - S
     - hclk
     - 1.0 ns
     - slave selected
   * - ahb_haddr
     - in
     - 12
     - S
     - hclk
     - 1.0 ns
     - byte address
   * - ahb_htrans
     - in
     - 2
     - S
     - hclk
     - 1.0 ns
     - bit 1 set for NONSEQ and SEQ, bit 0 not used
   * - ahb_hwrite
     - in
     - 1
     - S
     - hclk
     - 1.0 ns
     - write when high
   * - ahb_hsize
     - in
     - 3
     - S
     - hclk
     - 1.0 ns
     - 3'b010 for the only size served
   * - ahb_hwdata
     - in
     - 32
     - S
     - hclk
     - 1.0 ns
     - write data in the data phase, bits 31 to 21 not used
   * - ahb_hready
     - in
     - 1
     - S
     - hclk
     - 1.0 ns
     - bus ready, qualifies the address phase
   * - ahb_hrdata
     - out
     - 32
     - S
     - hclk
     - 1.0 ns
     - 0, read data in the data phase of a read that gets OKAY, otherwise 0
   * - ahb_hreadyout
     - out
     - 1
     - S
     - hclk
     - 1.0 ns
     - 1
   * - ahb_hresp
     - out
     - 1
     - S
     - hclk
     - 1.0 ns
     - 0, high for the two cycles of an ERROR response
   * - ahb_irq
     - out
     - 1
     - S
     - hclk
     - 1.0 ns
     - 0, high when a cause is set and enabled, one hclk cycle after
       IRQ_STATUS or IRQ_ENABLE
   * - scan_clk
     - in
     - 1
     - S
     - clock
     -
     - 100 MHz in SHIFT, held at 0 in FUNC_SYS and FUNC_LINE
   * - scan_mode
     - in
     - 1
     - S
     - none
     - constant
     - 0 in FUNC_SYS and FUNC_LINE, 1 in SHIFT, changed only while every
       clock input is stopped
   * - scan_en
     - in
     - 1
     - S
     - none
     - constant
     - 0 in FUNC_SYS and FUNC_LINE, 1 in SHIFT
   * - scan_in
     - in
     - 16
     - S
     - scan_clk
     - 4.0 ns
     - chain inputs
   * - scan_out
     - out
     - 16
     - S
     - scan_clk
     - 4.0 ns
     - 0 while scan_mode is low, in SHIFT the last register of chain i
       on bit i. The chains are stitched in the layout, so the RTL ties
       scan_out to 0 in every mode.

MAC interface
-------------

An entry is four 72-bit words for one channel. Word k has its data in
mac_data bits 64k+63 to 64k and its flags in mac_ctrl bits 8k+7 to 8k. Byte i
of a word is data bits 8i+7 to 8i, and flag bit i set means that byte i is a
control character. Words are sent in the order 0 to 3.

An entry is taken at the rising edge of clk_sys that ends a cycle in which
mac_valid and mac_ready are both high. An entry presented while mac_ready is
low is ignored and uses no credit. When mac_ready rises the MAC holds eight
credits for each of the 16 channels. Every entry uses one credit of its
channel, and every cycle in which mac_credit bit c is high returns one credit
of channel c, which the MAC may use in any later cycle. A deletion frees two
entries, which come back in two separate cycles, and a channel never gets more
than one credit per cycle. The block never returns a credit for an entry that
it has not taken, so the MAC never holds more than eight credits for a
channel. mac_credit is 0 in every cycle in which mac_ready is low. Entries of
one channel are sent in the order in which they were taken.

An entry sent without a credit is an error of the MAC. It is taken exactly
when mac_credit pulses for its channel in the cycle in which it is sent or in
one of the next two cycles, because the block has then already freed the
entry that the pulse returns. A taken entry is sent like any other and
returns a credit of its own once it is freed. Otherwise the entry is
dropped, is not counted and changes nothing.

An entry for a disabled channel is stored and waits until the channel is
enabled. Its credit comes back only after it has been sent.

While INJECT bit 0 is set, every entry taken is stored with the parity of
word 0 inverted, so that it is sent as an invalid word and counted as a parity
error. Such an entry is never treated as all idle, so idle deletion never
removes it.

FEC interface
-------------

In every clk_pma cycle with fec_valid high the block sends four blocks. Block
k is fec_block bits 66k+65 to 66k, and fec_lane bits 6k+5 to 6k give its
global PCS lane, 0 to 39. Bits 1 and 0 of a block are the sync header, with
bit 0 sent first. Bits 65 to 2 are the payload, payload byte i is block bits
2+8i+7 to 2+8i, and payload bit 0 is sent first. When fec_valid is low,
fec_block and fec_lane are zero. The FEC cannot hold the block back.

A cycle with fec_valid low is a slot-round that served no channel, or a cycle
in which no entry was ready to be read. Blocks that one slot sends on one lane
(every block of a one-lane channel) are in time order from block 0 to
block 3.

Transmit encoding
-----------------

The format is that of IEEE 802.3 Clause 49.2.4 with the alignment markers of
Clause 82.2.7. A data block has sync header bits 1 and 0 equal to 2'b10, and
a control block has 2'b01.

Word classes
~~~~~~~~~~~~

Each word falls into exactly one class. /I/ is byte 8'h07 and /E/ is
byte 8'hFE.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - class
     - condition
   * - D
     - flags 8'h00
   * - S
     - flags 8'h01 and byte 0 is 8'hFB
   * - O
     - flags 8'h01, byte 0 is 8'h9C and bytes 4 to 7 are 8'h00
   * - C
     - flags 8'hFF and every byte is /I/ or /E/
   * - T\ :sub:`k`
     - for k from 0 to 7, flag bits k to 7 set and bits 0 to k-1 clear,
       byte k is 8'hFD and bytes k+1 to 7 are each /I/ or /E/
   * - E
     - any other word, and every word with bad parity

A word is all idle when its flags are 8'hFF and every byte is /I/. An entry is
all idle when all four of its words are.

Block formats
~~~~~~~~~~~~~

Payload byte 0 of a control block is its block type. Control codes are seven
bits, 7'h00 for /I/ and 7'h1E for /E/.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - block
     - type
     - payload
   * - data
     - none
     - bytes 0 to 7 are word bytes 0 to 7
   * - start
     - 8'h78
     - bytes 1 to 7 are word bytes 1 to 7
   * - ordered set
     - 8'h4B
     - bytes 1 to 3 are word bytes 1 to 3, bits 35 to 32 are 4'h0, bits 63
       to 36 are zero
   * - control
     - 8'h1E
     - code of word byte j in bits 14+7j to 8+7j, for j from 0 to 7
   * - terminate T\ :sub:`k`
     - see below
     - bytes 1 to k are word bytes 0 to k-1, then 7-k zero bits, then the
       codes of word bytes k+1 to 7 in order, ending at bit 63
   * - idle
     - 8'h1E
     - eight /I/ codes
   * - error
     - 8'h1E
     - eight /E/ codes
   * - marker
     - none
     - see Markers

The types of T\ :sub:`0` to T\ :sub:`7` are 8'h87, 8'h99, 8'hAA, 8'hB4,
8'hCC, 8'hD2, 8'hE1 and 8'hFF.

Transmit state
~~~~~~~~~~~~~~

Each channel has an in-packet flag that starts clear. The four words of an
entry are encoded in order, each with the flag left by the word before it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - class
     - out of packet
     - in packet
   * - D
     - error block
     - data block
   * - S
     - start block, enter the packet
     - error block
   * - O
     - ordered-set block
     - error block, leave the packet
   * - C
     - control block
     - error block, leave the packet
   * - T\ :sub:`k`
     - error block
     - terminate block, leave the packet
   * - E
     - error block
     - error block

A word with bad parity is class E. The parity error is counted once per
entry, however many of its words are bad.

Scrambler
---------

The scrambler is that of IEEE 802.3 Clause 49.2.6, x^58 + x^39 + 1, kept per
channel. For one slot the input bits are the payload bits in the order
block 0 bit 0 to 63, then blocks 1, 2 and 3. Output bit n is input bit n XOR
output bit n-39 XOR output bit n-58, and the state is the last 58 output
bits. The state is all zero after a reset and at the first slot of a
reconfigured channel. Sync headers and markers are not scrambled, and marker
slots do not advance the state. Underrun blocks are scrambled.

Lanes and markers
-----------------

Lane assignment
~~~~~~~~~~~~~~~

A channel has L lanes (1, 4 or 20) starting at its first lane F. For L of 4
or 20 the lane pointer p takes the values 0, 4, up to L-4. A slot sends
block k on lane F+p+k, and p then advances by 4 modulo L after every slot,
whether data, underrun or marker. For L of 1 all four blocks go to lane F.

Marker timing
~~~~~~~~~~~~~

A round of a multi-lane channel is L/4 of its slots, and the slot that
returns p to 0 ends it. At the end of a round the marker counter M becomes 0
when M is at least P-1, and M+1 otherwise. P is the marker period of the
active configuration in the clk_core cycle in which that slot issued, so a
commit that changes MARKER_PERIOD takes effect from the first slot after its
wrap. A round that begins with M equal to 0 is a marker round. Every slot of a
marker round sends four markers, for lanes F+p to F+p+3, and consumes no
entry. Each lane therefore carries one marker followed by P-1 other blocks,
repeatedly, while P stays the same. M and p start at zero after a reset or a
reconfiguring commit, so a channel's first round is a marker round. One-lane
channels send no markers.

A commit that changes P leaves M of a running channel as it was. If M is then
P-1 or more, the channel's current round ends with M at 0 and the next round
is a marker round.

Marker block
~~~~~~~~~~~~

A marker is a control block (sync header 2'b01) with payload bytes M0, M1,
M2, BIP3, M4, M5, M6 and BIP7, in which M4 to M6 are the complements of M0 to
M2 and BIP7 is the complement of BIP3. M0 to M2 depend on the lane's position
j = p+k within the channel, from IEEE 802.3 Table 82-2 for 100GBASE-R and
Table 82-3 for 40GBASE-R, and are listed here in hexadecimal.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - j
     - 100GBASE-R
     - 40GBASE-R
   * - 0
     - C1 68 21
     - 90 76 47
   * - 1
     - 9D 71 8E
     - F0 C4 E6
   * - 2
     - 59 4B E8
     - C5 65 9B
   * - 3
     - 4D 95 7B
     - A2 79 3D
   * - 4
     - F5 07 09
     -
   * - 5
     - DD 14 C2
     -
   * - 6
     - 9A 4A 26
     -
   * - 7
     - 7B 45 66
     -
   * - 8
     - A0 24 76
     -
   * - 9
     - 68 C9 FB
     -
   * - 10
     - FD 6C 99
     -
   * - 11
     - B9 91 55
     -
   * - 12
     - 5C B9 B2
     -
   * - 13
     - 1A F8 BD
     -
   * - 14
     - 83 C7 CA
     -
   * - 15
     - 35 36 CD
     -
   * - 16
     - C4 31 4C
     -
   * - 17
     - AD D6 B7
     -
   * - 18
     - 5F 66 2A
     -
   * - 19
     - C0 F0 E5
     -

BIP-8
~~~~~

Each global lane has an eight-bit BIP accumulator, as in IEEE 802.3
Clause 82.2.8 and Table 82-4. Every block sent on the lane, as it appears at
the port after scrambling, adds into it. The blocks of a slot-round dropped
at a full FIFO add as well, so the next marker on such a lane does not match
the blocks that the lane carried. Bit i takes the XOR of the block bits
b with b of at least 2 and (b-2) modulo 8 equal to i, and in addition block
bit 0 goes into bit 3 and block bit 1 into bit 4. A marker carries the
accumulated value as BIP3, and the accumulator then restarts with the marker
block itself, BIP3 and BIP7 included. Reset clears every accumulator, and the
first slot of a reconfigured channel clears those of the channel's lanes
(see Registers for lanes past 63) before it adds its own blocks. The first marker on each lane after either
therefore carries BIP3 8'h00 and BIP7 8'hFF.

Idle deletion and underrun
--------------------------

Every marker slot adds one to its channel's deletion debt, which saturates
at 15. At a data slot of a multi-lane channel the entry is deleted when all of
these hold:

* the debt is above zero,
* the channel's hold-off has expired,
* the entry at the read pointer is present and all idle,
* the next entry is present.

The slot then sends the next entry, both entries are freed, the debt falls by
one and the channel's hold-off counter loads 16. The counter counts down once
per clk_core cycle, and it has expired for a later slot when it is at most 1
in the cycle before that slot decides. Two slots of one channel that delete
therefore issue at least 17 clk_core cycles apart. Which
all-idle entry is deleted depends on when entries arrive, so a checker must
allow the deletion of any all-idle entry while debt is owed. Over a run the
entries deleted never exceed the marker slots sent.

A data slot that finds no entry present is an underrun. It sends four idle
blocks when the channel is out of a packet and four error blocks when it is in
one, leaves the in-packet flag as it was, advances the lane pointer and the
scrambler, and is counted in the channel's UNDERRUN counter.

Calendar
--------

The calendar has 64 slots. A pass issues slots 0 to 63 of round 0, then of
rounds 1 to 4, 320 slot-rounds in all, and then wraps. In round r, slot s
serves its alternate channel when the alternate is valid and round mask bit
r is set, otherwise its channel when that is valid, and otherwise nothing. A
channel that is disabled in the active configuration counts as nothing, and
the slot-round then serves nothing even when the slot's other channel is
enabled. Each slot-round is one FIFO entry, and one that serves nothing
reaches the port as a cycle with fec_valid low.

A commit is applied at the edge that ends the cycle in which slot 63 of
round 4 issues, so slot 0 of round 0 uses the new configuration. The request
must have reached clk_core at least one cycle before that wrap, or it waits
for the next one. While a clock switch is pending the calendar stops at the
wrap, so a commit made then is applied at the first wrap after the switch.

Output timing
-------------

In FUNC_SYS the slots issue at up to 51 in every 64 clk_core cycles, evenly
spread. A slot is also held back while 12 slots have issued, and not been
dropped, whose read the write side has not yet seen through its
synchronizer. The reader takes one
entry in every clk_pma cycle in which its synchronizer shows one. Where a
cycle with fec_valid low falls between entries is not specified.

In FUNC_LINE a slot issues in every cycle, and reading starts when exactly two
entries are present and then continues every cycle. If the FIFO ever runs
empty, reading stops and starts again at two entries. A block whose buffer
read address is presented in clk_pma cycle 0 is at the fec\_ port in cycle 8.

An entry that arrives at a full FIFO is dropped and counted in OVERFLOW. Its
slot still frees its entry and advances the channel's context, so the line
loses those four blocks. Only a stopped clk_pma fills the FIFO. While
clk_pma is stopped in FUNC_SYS the calendar goes on issuing, so every
slot-round is dropped once the FIFO is full, and the MAC's entries are freed,
credited and lost until clk_pma runs again.

Clock switch
------------

A commit that changes clk_sel moves clk_core to the other clock. The calendar
stops at the wrap at which the commit is applied, so slot 0 of round 0 does
not issue until the switch has ended, and STATUS bit 1 shows the switch as
pending from then until it ends. The slots already issued reach the fec\_ port
in order, and fec_valid then stays low. Once the write side sees the FIFO
empty, the multiplexer closes the gate of the old clock and then opens the
gate of the new one. When clk_core runs on the new clock, STATUS bit 0 shows
it, STATUS bit 1 falls, IRQ_STATUS bit 5 sets and the calendar resumes with
slot 0 of round 0. STATUS bit 0 changes no later than bit 1 falls, so a read
that finds bit 1 clear after a switch finds bit 0 at the new value. After a
switch into FUNC_LINE, reading starts at two entries as given under Output
timing, so every such switch gives the same latency.

Both directions need clk_pma. A switch into FUNC_LINE waits for the FIFO to
drain, and in FUNC_LINE clk_core is clk_pma itself, so with clk_pma stopped
the switch stays pending with STATUS bit 1 set until clk_pma runs again.

A switch is normally made with the group idle. Traffic that meets a switch
is held, not lost. The MAC's entries are taken while it holds credits and
wait in the buffers. While no slot issues, no entry is read, no credit is
returned and no underrun is counted. Every channel keeps its context
(scrambler state, in-packet flag, marker counter, lane pointer and deletion
debt) and the BIP-8 of its lanes, so each lane's block stream continues
after the switch where it stopped, and the waiting entries are sent in
order. A packet that is open at the switch stays open across the gap.

AHB-Lite slave
--------------

A transfer is taken when ahb_hsel, ahb_htrans bit 1 and ahb_hready are high.
The slave serves only word transfers (ahb_hsize 3'b010 and ahb_haddr bits 1
and 0 zero). Another size or alignment, and any address outside the map, gets
the two-cycle ERROR response (ahb_hreadyout low and ahb_hresp high, then both
high) and changes nothing. A write to a standby register during a commit
gets the same ERROR response, as given under Commit. IDLE and BUSY transfers
get OKAY with no wait state. Every other transfer completes with no wait
state, except after ahb_hresetn.

The address phase is registered at the port. A read returns its data in the
data phase from the registered address, and a write takes effect at the end
of its data phase. A read that immediately follows a write to the same
address returns the value that the write stored. Unused bits read 0, and
writes to read-only registers are ignored with OKAY. ahb_hrdata is 0 except in
the data phase of a read that gets OKAY.

ahb_hresetn clears the standby bank at the third rising hclk edge after the
first edge that samples it low, and at every later edge while it stays low.
A transfer whose data phase comes before that clear is held with
ahb_hreadyout low until the clear has happened. The first transfer after the
release therefore waits as the table shows. The clear has no reset of its
own, so at power-up ahb_hresetn must be low over at least three hclk edges.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rising hclk edges with ahb_hresetn low
     - wait states of a transfer taken in the first cycle after the release
   * - 1
     - 2
   * - 2
     - 1
   * - 3 or more
     - 0

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 11 15 8 13 11 8 34

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - 0x000
     - CTRL
     - [0]
     - clk_sel
     - RW standby
     - 0
     - 0 selects clk_sys (FUNC_SYS), 1 selects clk_pma (FUNC_LINE)
   * - 0x004
     - MARKER_PERIOD
     - [14:0]
     - period
     - RW standby
     - 16384
     - marker period P in blocks per lane. Bits 31 to 15 of the write
       are not used. A value below 8 in bits 14 to 0 stores 8 and one
       above 16384 stores 16384, so 0x10005 stores 8.
   * - 0x008
     - COMMIT
     - [0]
     - commit
     - W1, R
     - 0
     - 1 while the commit request or its acknowledge is pending
   * - 0x00C
     - SNAPSHOT
     - [0]
     - snapshot
     - W1, R
     - 0
     - 1 while the snapshot request or its acknowledge is pending
   * - 0x010
     - STATUS
     - [0]
     - clk_pma selected
     - RO
     - 0
     - clk_core runs on clk_pma
   * -
     -
     - [1]
     - switch pending
     - RO
     - 0
     - a clock switch is pending
   * -
     -
     - [2]
     - datapath ready
     - RO
     - 0
     - every datapath domain is out of reset
   * - 0x014
     - IRQ_STATUS
     - [5:0]
     - causes
     - W1C
     - 0
     - bit i set when cause i has occurred, as listed under Interrupts
   * - 0x018
     - IRQ_ENABLE
     - [5:0]
     - enables
     - RW
     - 0
     - bit i passes cause i to ahb_irq
   * - 0x01C
     - INJECT
     - [0]
     - inject
     - RW
     - 0
     - invert the parity of word 0 of every entry taken while set
   * - 0x040 + 4c
     - CHANNEL[c], c = 0 to 15
     - [0]
     - enable
     - RW standby
     - 0
     - channel c is served
   * -
     -
     - [2:1]
     - type
     - RW standby
     - 0
     - channel type, as given below
   * -
     -
     - [13:8]
     - first lane
     - RW standby
     - 0
     - first global lane F
   * - 0x100 + 4s
     - CALENDAR[s], s = 0 to 63
     - [3:0]
     - channel
     - RW standby
     - 0
     - channel of slot s
   * -
     -
     - [4]
     - channel valid
     - RW standby
     - 0
     - the channel field names a channel
   * -
     -
     - [11:8]
     - alternate
     - RW standby
     - 0
     - alternate channel of slot s
   * -
     -
     - [12]
     - alternate valid
     - RW standby
     - 0
     - the alternate field names a channel
   * -
     -
     - [20:16]
     - round mask
     - RW standby
     - 0
     - bit r set serves the alternate in round r
   * - 0x200 + 4c
     - UNDERRUN[c]
     - [15:0]
     - count
     - RO snapshot
     - 0
     - underrun slots of channel c
   * - 0x240 + 4c
     - PARITY[c]
     - [15:0]
     - count
     - RO snapshot
     - 0
     - entries of channel c with a parity error
   * - 0x280
     - OVERFLOW
     - [15:0]
     - count
     - RO snapshot
     - 0
     - entries dropped at a full FIFO
   * - 0x284
     - FIFO_FILL
     - [3:0]
     - lowest
     - RO snapshot
     - 0
     - lowest FIFO occupancy seen by the write side since the previous
       snapshot copy, or since the second clk_core cycle after a
       datapath reset
   * -
     -
     - [11:8]
     - highest
     - RO snapshot
     - 0
     - highest FIFO occupancy over the same time

Every bit that the table does not list reads 0 and ignores writes. The reset
column gives the value after ahb_hresetn, which the standby fields take at
the delayed clear given under AHB-Lite slave. The access types behave as
follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - access
     - behaviour
   * - RW standby
     - Read and write. The field is held in the standby bank and acts when a
       commit copies it into the active configuration. A write during a
       commit gets the ERROR response, as given under Commit.
   * - RW
     - Read and write. The field acts at once.
   * - W1, R
     - A write of 1 makes a request, and a write of 0 does nothing. The
       field reads 1 while the request is pending.
   * - W1C
     - A write of 1 clears the bit, and a write of 0 leaves it.
   * - RO
     - Read only. A write gets OKAY and is ignored.
   * - RO snapshot
     - Read only, as RO. The field returns the held copy loaded by the last
       snapshot.

Channel types are 0 for 10GBASE-R (1 lane), 1 for 25GBASE-R (1 lane), 2 for
40GBASE-R (4 lanes) and 3 for 100GBASE-R (20 lanes). Software keeps the lanes
of enabled channels disjoint and F+L at most 40. The block checks neither
rule. Two enabled channels with a lane in common both send blocks on it.
Every block that a multi-lane channel sends on the lane adds into its BIP-8,
and a marker of either restarts it. A one-lane channel's blocks never add. Lane numbers are computed modulo 64, and a lane above
39 has no BIP-8 accumulator, so its markers carry BIP3 8'h00 and BIP7
8'hFF. The restart clears lanes F to F+L-1 counted before that modulo, so a
lane reached past 63 keeps its BIP-8.

Standby registers are copied into the active configuration by a commit. The
active configuration resets to the standby reset values. The counters behind
the snapshot registers are 16 bits, saturate at 16'hFFFF and are cleared only
by a datapath reset. The snapshot registers themselves keep the last copy
through a datapath reset and read 0 after ahb_hresetn until the next
snapshot.

STATUS is the datapath's state seen through two-stage hclk synchronizers.
ahb_hresetn clears them, so STATUS reads 0 until the second hclk edge after
the release.

Commit
~~~~~~

A write of 1 to COMMIT raises the request at the end of its data phase. The
request crosses to clk_core by a four-phase level handshake, and the standby
bank is copied into the active configuration at a calendar wrap, as given
under Calendar. COMMIT reads 1 from the cycle after the write until the
datapath's acknowledge, seen through its hclk synchronizer, has fallen again.
IRQ_STATUS bit 0 sets at the end of the first cycle in which COMMIT reads 0.

A write to a standby register gets the ERROR response and changes nothing
when its data phase comes after the COMMIT write and before IRQ_STATUS bit 0
is set. That is one cycle longer than COMMIT reads 1, so a standby write that
follows a read of COMMIT returning 0 gets OKAY.

The commit-done cause is set only for a request made since the last
ahb_hresetn. After ahb_hresetn has withdrawn a request, COMMIT can still read
1 until the datapath drops its acknowledge. A write of 1 to COMMIT in that
time is ignored, standby writes get OKAY, and no commit-done cause follows.

A commit that changes a channel's enable, type or first lane restarts that
channel from the initial context, and its deletion hold-off counter runs on.
A commit that changes clk_sel starts a
clock switch, as given under Clock switch.

Writes to the other registers during a commit, and every read, get OKAY.
A read of a standby register then returns the bank that is being committed.

A commit that changes the marker period and leaves a multi-lane channel
running keeps that channel's marker counter, which then wraps as given under
Marker timing.

Snapshot
~~~~~~~~

A write of 1 to SNAPSHOT raises the request. clk_core copies the counters and
the FIFO fill range into a held copy and restarts the range from the current
fill. The registers that reads return load the held copy at the hclk edge at
which the request drops. SNAPSHOT reads 0 only after that, once the
acknowledge has fallen, and IRQ_STATUS bit 1 sets at the end of the first
cycle in which it reads 0. A read whose data phase comes before that edge
returns the previous copy, and every read after SNAPSHOT returns 0 sees the
new copy. The snapshot-done cause is set only for a request made since the
last ahb_hresetn. After ahb_hresetn has withdrawn a request, SNAPSHOT can
still read 1 until the datapath drops its acknowledge, and a write of 1 to
SNAPSHOT in that time is ignored.

Interrupts
~~~~~~~~~~

ahb_irq is high when some bit is set in both IRQ_STATUS and IRQ_ENABLE. It is
registered on hclk, so it follows a change of either register by one cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - bit
     - cause
     - set when
   * - 0
     - commit done
     - COMMIT returns to 0 after a request, as given under Commit
   * - 1
     - snapshot done
     - SNAPSHOT returns to 0 after a request, as given under Snapshot
   * - 2
     - underrun
     - the underrun event counter, seen at hclk, changes
   * - 3
     - parity error
     - the parity event counter, seen at hclk, changes
   * - 4
     - FIFO overflow
     - the overflow event counter, seen at hclk, changes
   * - 5
     - clock switch done
     - STATUS bit 1, seen at hclk, falls

Each event kind has a 4-bit Gray counter in clk_core that steps once in every
cycle with at least one event of that kind. It crosses to hclk through
two-stage synchronizers, and any change seen there sets the cause. Several
events close together can therefore set the cause only once.

A datapath reset returns the three event counters to 0. rst_sys_n or
rst_pma_n alone therefore sets the underrun, parity or overflow cause whenever
that counter is not 0 at the reset, which is the case when the number of
cycles with such events since the previous datapath reset is not a multiple
of 16. A datapath reset during a clock switch ends the switch, so STATUS bit 1
falls and bit 5 sets. ahb_hresetn sets no cause, because the synchronizers of
the event counters and of the acknowledges keep their state through it.

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one register
or resource, or state that their order is free. Where the order is free, a
checker must accept every outcome that the table lists.

Register accesses and handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write to a standby register from the transfer after a COMMIT write of
       1 until IRQ_STATUS bit 0 sets
     - ERROR response, nothing changes
   * - write to any other register, or a read, during a commit
     - OKAY, acts as usual
   * - write of 1 to COMMIT or SNAPSHOT while it reads 1
     - OKAY, ignored
   * - W1C write and a new event of the same cause in one hclk cycle
     - the cause stays set
   * - snapshot requested during a commit, or a commit during a snapshot
     - The order is free. The two handshakes are independent, and a commit
       changes no counter. IRQ_STATUS bits 0 and 1 set in the order in which
       the two handshakes end.
   * - snapshot copy and a counter update in the same clk_core cycle
     - the copy holds the value before the update, and the event shows in the
       next snapshot
   * - snapshot during a clock switch
     - The order is free. clk_core takes the copy before or after the
       multiplexer switches, and the fill range that it starts then covers
       the rest of the switch.
   * - counter at 16'hFFFF and another event
     - the counter stays at 16'hFFFF
   * - commit request reaching clk_core in the cycle of a calendar wrap
     - The order is free. The commit is applied at this wrap or the next, and
       the standby bank cannot change in between.
   * - commit while a clock switch is pending
     - applied at the first wrap after the switch, since the calendar stops at
       the wrap during the switch
   * - commit that reconfigures a running channel
     - Slots issued before the wrap finish with the old type, lanes and
       context. The first slot after it starts from the initial context and
       clears the BIP-8 of the channel's new lanes, and for a multi-lane
       channel it begins a marker round. Entries in the buffer are sent under
       the new configuration.
   * - commit that leaves a channel's enable, type and first lane as they were
     - the channel's context and BIP-8 continue
   * - commit that changes MARKER_PERIOD with a multi-lane channel running
     - the channel keeps its marker counter, which wraps at the new period
       as given under Marker timing
   * - INJECT changed, or cleared by ahb_hresetn, while entries are taken
     - The order is free for entries taken within the synchronizer delay of
       the change, which may be stored either way.
   * - commit or snapshot requested while clk_core has no clock (clk_pma
       stopped in FUNC_LINE or in a switch into it)
     - The request stays pending and completes once clk_pma runs again.
       Until then COMMIT or SNAPSHOT reads 1, and after a COMMIT write every
       standby write gets ERROR.

Resets that meet a request
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ahb_hresetn during a transfer
     - The transfer is abandoned. A write whose data phase has not ended at
       the assertion changes nothing, and the ahb\_ outputs take their reset
       values at once.
   * - transfer whose address phase ends before the standby bank is cleared
       after ahb_hresetn
     - held with ahb_hreadyout low until the clear, at most two wait states,
       then completed against the cleared bank
   * - ahb_hresetn while a commit is pending
     - The request is withdrawn at once, and no commit-done cause is set.
       The order is free. The commit is applied at a wrap with the standby
       bank as written before the reset, or not at all, in FUNC_SYS and
       FUNC_LINE and whether clk_core runs or is stopped at the assertion,
       except in the one timing given below. It is never applied with the
       cleared bank or a bank written after the reset. COMMIT can read 1
       until the datapath drops its acknowledge, and a write of 1 to COMMIT
       is ignored until then, so software waits for COMMIT to read 0 and
       commits again.

       A hazard remains in one timing, in which part of the bank may be
       loaded. It needs clk_core stopped at the assertion after it has seen
       the request, and its clock returning so that a wrap that would apply
       the commit meets the withdrawal. The withdrawal reaches clk_core at
       most 1.0 ns after the third rising hclk edge that samples ahb_hresetn
       low. For a wrap at the first clk_core edge after the return, the
       clock must return within a few hundred picoseconds of that arrival.
       For a wrap at the second edge, the window is one clk_core period
       earlier (1.28 ns in FUNC_LINE, 1.0 ns in FUNC_SYS). The active
       configuration can then mix the bank active before with the bank
       written before the reset, and a channel whose configuration changed
       can keep running without the restart that a commit gives it.

       Software avoids the hazard by not asserting ahb_hresetn while COMMIT
       reads 1 and the clock that clk_core runs on is stopped. Where that
       cannot be ruled out, software recovers by committing with every
       channel that the withdrawn commit would have changed disabled, and
       then committing again with those channels enabled. Committing the
       wanted bank once is not enough, because a commit restarts only the
       channels whose enable, type or first lane differ from the active
       configuration.
   * - ahb_hresetn while a snapshot is pending
     - The request is withdrawn, no snapshot-done cause is set, and the
       snapshot registers read 0 until the next snapshot. clk_core may still
       take its copy and restart the fill range, so the next FIFO_FILL covers
       only the time after that. SNAPSHOT can read 1 until the datapath drops
       its acknowledge.
   * - ahb_hresetn during a clock switch
     - The switch goes on, since the active configuration is untouched.
       IRQ_STATUS bit 5 sets when the switch ends if it is still pending at
       the first hclk edge after the release, and otherwise stays clear. For
       a switch that ends at that edge the order is free.
   * - datapath reset while a commit is pending
     - The order is free. If hclk had not yet seen the acknowledge at the
       assertion, the request is still raised, and the commit is applied at
       the first wrap after clk_core leaves reset, even when it was also
       applied just before the reset. Otherwise the commit completes and the
       reset leaves the active configuration at its reset value. IRQ_STATUS
       bit 0 sets in both cases, and software commits again once STATUS
       bit 2 is set.
   * - datapath reset while a snapshot is pending
     - The order is free. The snapshot completes and returns either the
       values from before the reset or the counters and fill range as the
       reset leaves them, counted from the release when clk_core takes its
       copy after it. A reset that asserts at the hclk edge that loads the
       copy can leave each bit of the copy at either value.
   * - datapath reset while a clock switch is pending
     - The switch is abandoned with clk_core on clk_sys, and the reset
       returns clk_sel to 0, so no switch follows. STATUS bit 1 falls, which
       sets IRQ_STATUS bit 5 as given under Interrupts.
   * - datapath reset while credits are returned
     - mac_credit and mac_ready fall together, as given under Resets. Credits
       pulsed before then need no accounting, because the MAC holds exactly
       eight credits for every channel when mac_ready rises again.
       ahb_hresetn does not affect credit return.
   * - commit or snapshot requested while the datapath is in reset
     - The request waits. A commit is applied at the first wrap after
       clk_core leaves reset, and a snapshot copies the counters as they
       stand then. Until then COMMIT or SNAPSHOT reads 1, and after a COMMIT
       write every standby write gets ERROR. With clk_pma stopped the
       datapath stays in reset, so the request waits until clk_pma runs. A
       request that ahb_hresetn withdraws in the meantime is never applied.
   * - rst_sys_n and rst_pma_n both asserted
     - Each domain enters reset at the first assertion that reaches it and
       leaves reset as given under Resets for the later release.

Traffic
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - MAC entry sent without a credit
     - taken or dropped, as given under MAC interface
   * - MAC entry for a disabled channel
     - stored, sent once the channel is enabled
   * - entry arriving at a full FIFO
     - dropped, OVERFLOW counts it, IRQ_STATUS bit 4 sets; with clk_pma
       stopped in FUNC_SYS, every slot-round until it runs again
   * - traffic during a clock switch
     - held in the buffers and sent after the switch, as given under Clock
       switch
   * - all-idle entries while deletion debt is owed
     - The order is free. Any all-idle entry may be deleted, as given under
       Idle deletion.
   * - two enabled channels with a lane in common
     - both send on the lane, and its BIP-8 takes the blocks of the
       multi-lane channels, as given under Registers

Withdrawn commit cases
~~~~~~~~~~~~~~~~~~~~~~

The interface cases check a commit withdrawn by ahb_hresetn at each timing
of the calendar wrap, counted in clk_core edges from the assertion or, with
clk_pma stopped in FUNC_LINE, from the return of clk_pma. A stopped clk_pma
returns either after the release, once the withdrawal has reached clk_core,
or 2.0 ns after the assertion. In the second case the first three clk_core
edges come 2.0, 3.28 and 4.56 ns after the assertion, and the third rising
hclk edge that samples ahb_hresetn low comes at 6.6 ns. Neither return
falls in the window of the hazard given under Resets that meet a request.
The request has either been seen by clk_core for many cycles, or it is late,
with the synchronizer output rising at the last clk_core edge before the
assertion or the stop, so that a wrap at the first edge cannot apply it, as
given under Calendar. Each case accepts both outcomes that Resets that meet
a request allows, and fails on any other bank, on an apply at an edge other
than the wrap, on a commit-done cause, and on a STATUS clock select that
differs from the active bank. The outcomes seen are the same in FUNC_SYS and
FUNC_LINE, and the same with clk_pma back before the withdrawal as with
clk_core running.

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 18 20 20

   * - case
     - wrap at edge
     - request
     - clk_pma stopped, back after the release (commit_withdrawn\_)
     - clk_pma stopped, back 2.0 ns after the assertion
       (commit_withdrawn_early_return\_)
     - clk_core running (commit_withdrawn_running_line\_,
       commit_withdrawn_running_sys\_)
   * - wrap1
     - 1
     - seen for many cycles
     - not applied
     - applied with the bank written before the reset
     - applied with the bank written before the reset
   * - wrap2
     - 2
     - seen for many cycles
     - not applied
     - applied with the bank written before the reset
     - applied with the bank written before the reset
   * - wrap3
     - 3
     - seen for many cycles
     - not applied
     - not applied
     - not applied
   * - rewritten
     - 1
     - seen for many cycles, part of the bank written again after the reset
     - not applied
     - not run, since the wrap comes before the rewrite
     - applied with the bank written before the reset
   * - late_wrap1
     - 1
     - late
     - not applied
     - not applied
     - not applied
   * - late_wrap2
     - 2
     - late
     - not applied
     - applied with the bank written before the reset
     - applied with the bank written before the reset

Resets
------

Each reset is described here alone. A datapath reset is rst_sys_n or
rst_pma_n, and either one resets the whole datapath. No port takes or sends a
transfer while the logic behind it is in reset, except in the two cases listed
under Known deviations.

The clk_core logic enters reset at once with either port reset. The clk_sys
and clk_pma logic each enter reset at once with their own port reset, and at
the second edge of their own clock after the other port reset falls. After
the release, each of them leaves reset at the second edge of its own clock
when the reset was its own, and at the fourth edge when it was the other
port's. When both port resets are asserted, each domain leaves reset as
given for the later release. The clk_core logic leaves reset only after the
clk_sys and clk_pma logic have, and mac_ready rises after that. With clk_pma
stopped, mac_ready therefore stays low until clk_pma runs.

After a datapath reset clk_core runs on clk_sys. mac_ready rises no earlier
than the eighth clk_sys edge after the clk_sys logic leaves reset, and no
earlier than the seventh clk_sys edge after the first clk_pma edge that
follows the release of the clk_pma logic. The exact count depends on a
crossing, so the MAC waits for mac_ready.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - port
     - rst_sys_n alone
     - rst_pma_n alone
     - ahb_hresetn alone
   * - mac\_ inputs
     - ignored from the assertion until mac_ready is high
     - taken as usual until the second clk_sys edge after the assertion and
       ignored from then until mac_ready is high. Entries taken before that
       edge are discarded by the reset.
     - unaffected
   * - mac_credit, mac_ready
     - 0 at once, asynchronously
     - 0 at the second clk_sys edge after the assertion, never between edges.
       Before that edge mac_credit can still pulse for entries already taken.
     - unaffected
   * - fec\_ outputs
     - 0 from the second clk_pma edge after the assertion, never between
       edges. The first edge can still send one entry, the next in order.
       With clk_pma stopped, these are the first two edges after it runs
       again.
     - 0 at once, asynchronously
     - unaffected
   * - ahb\_ outputs
     - Unaffected. STATUS reads 0 during the reset, and ahb_irq can rise for
       the causes given under Interrupts.
     - as for rst_sys_n
     - ahb_hrdata 0, ahb_hreadyout 1, ahb_hresp 0 and ahb_irq 0 at once
   * - configuration
     - Active configuration cleared, so every channel is disabled, the marker
       period is 16384 and clk_core runs on clk_sys. Standby bank kept.
     - as for rst_sys_n
     - IRQ_STATUS, IRQ_ENABLE, INJECT and the request bits are cleared at
       once, and the snapshot registers read 0. The standby bank is cleared
       at the third hclk edge after ahb_hresetn is first sampled low. STATUS
       reads 0 until the second hclk edge after the release. Traffic is
       untouched, and the active configuration changes only when a pending
       commit is still applied, as given under Requests that meet.
   * - counters and buffers
     - Buffers emptied. Counters, FIFO fill range, BIP-8 and context-valid
       bits cleared. The snapshot registers keep the last copy.
     - as for rst_sys_n
     - unaffected
   * - commit, snapshot and clock switch
     - A pending commit or snapshot completes or is served again after the
       reset, and a clock switch is abandoned, as given under Requests that
       meet.
     - as for rst_sys_n
     - A pending commit or snapshot is withdrawn, and a clock switch goes
       on, as given under Requests that meet.
   * - scan\_ ports
     - unaffected
     - unaffected
     - unaffected
   * - first access after
     - An entry presented in the first cycle with mac_ready high is taken.
       fec_valid stays low until software commits a configuration. AHB
       transfers are served as usual in every cycle, and a commit made before
       clk_core leaves reset waits for it.
     - as for rst_sys_n
     - An address phase is taken in the first hclk cycle after the release,
       with the wait states given under AHB-Lite slave.

After a datapath reset, when mac_ready rises, the MAC holds eight credits for
every channel, and mac_credit pulses only for entries taken after that.

Known deviations
----------------

The block as built departs in two cases from the requirement that no port
takes or sends a transfer while the logic behind it is in reset. Both follow
from applying the other port's reset through a synchronizer, which keeps each
side's outputs from changing between its own clock edges.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - difference
   * - rst_sys_n alone
     - The clk_pma logic enters reset two clk_pma edges after the clk_core
       logic, so the fec\_ port can send one more entry at the first
       clk_pma edge after the assertion. With clk_pma stopped, that entry
       leaves when the clock runs again.
   * - rst_pma_n alone
     - The clk_sys logic enters reset two clk_sys edges after the clk_core
       logic. Until then mac_ready stays high, entries are taken and later
       discarded, and mac_credit can pulse for entries already taken. The MAC
       never holds more than eight credits for a channel and starts again
       from eight when mac_ready rises.
