=======================
pcs_tx specification
=======================

Design
------

pcs_tx is the transmit half of a channelized 64b/66b physical coding
sublayer for one 200 Gb/s port group of the switch. It takes one channel's
entry of four 72-bit words (64 data bits and 8 control flags each) per
clk_sys cycle from the MAC, buffers up to eight entries per channel, and sends
four scrambled 66-bit blocks with their PCS lane numbers to the FEC in every
clk_pma cycle. Up to 16 channels of 10GBASE-R, 25GBASE-R, 40GBASE-R
(4 PCS lanes) or 100GBASE-R (20 PCS lanes) share the 200 Gb/s, with at most
40 PCS lanes in all.

The block is built in ASAP7 as one flat level with seven SRAM macros. The
plan estimated about 47,000 instances. The trial netlist of run r03 has
52,938 cells and 62,475 placed instances, as derived under Size. The block
closes two functional clock modes and scan shift on one layout. Ports,
registers and the exact formats seen at the ports are specified in the
interface specification. This document gives the architecture, the
floorplan, the clocking and the budgets.

Function and data flow
----------------------

The MAC writes an entry for a channel when it holds a credit for that
channel. The entry is registered at the port and written into the channel
buffer on clk_sys, together with a flag that says whether all four words are
idle. On clk_core a calendar picks one channel, or none, in each issue cycle.
The channel's context and one buffer entry are read, the four words are
encoded into 66-bit blocks, the payloads are scrambled as one 256-bit word,
and the blocks are given PCS lane numbers and, where due, replaced by
alignment markers. The result goes into a six-entry flop FIFO, which clk_pma
reads into the fec\_ output registers.

One FIFO entry always stands for one slot-round of the calendar. A
slot-round that serves no channel still issues, as an entry with fec_valid
low, so the calendar's timing is preserved at the fec\_ port.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - stage
     - clock
     - work
   * - W0
     - clk_sys
     - input register on every mac\_ input, all-idle flag of the entry
   * - W1
     - clk_sys
     - buffer write to the five macros at address {channel, write index},
       write pointer and idle flag update
   * - C0
     - clk_core
     - issue (every cycle in FUNC_LINE, from the pacer in FUNC_SYS),
       calendar slot-round to channel or nothing, with the next slot's
       calendar entry fetched a cycle ahead
   * - C1
     - clk_core
     - context read from both context macros at the channel's address,
       forwarding source chosen, idle flags and synchronized write pointer
       sampled
   * - C2
     - clk_core
     - context resolved from the macros or forwarded, read pointer resolved,
       marker counter, lane pointer and deletion debt updated, deletion
       decision, buffer read address issued for a data slot that finds an
       entry present
   * - C3
     - clk_core
     - buffer read register (288 bits), parity check, in-packet flag before
       each word worked out for both starting values, underrun event
       registered
   * - C4
     - clk_core
     - four 64b/66b encoders, in-packet flag updated, scrambler data term
       reduced, parity event registered
   * - C5
     - clk_core
     - 256-bit scrambler, scrambler state updated
   * - C6
     - clk_core
     - lane numbers, alignment markers with BIP-8, BIP-8 update, context
       write-back
   * - C7
     - clk_core
     - register feeding the FIFO write
   * - P0
     - clk_pma
     - FIFO read multiplexer
   * - P1
     - clk_pma
     - output register on every fec\_ output

Channels and calendar
---------------------

A channel has a type, a first lane F and an enable. The type gives its lane
count L and its share of the calendar.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 20 38

   * - type
     - standard
     - lanes L
     - slot-rounds in 320
     - markers, deletion, BIP-8
   * - 0
     - 10GBASE-R
     - 1
     - 16
     - none
   * - 1
     - 25GBASE-R
     - 1
     - 40
     - none
   * - 2
     - 40GBASE-R
     - 4
     - 64
     - yes
   * - 3
     - 100GBASE-R
     - 20
     - 160
     - yes

The calendar has 64 slots and is walked five times per pass, so a pass has
320 slot-rounds. At line rate a slot-round carries 256 bits of MAC data, so
each slot-round of a pass is worth 0.625 Gb/s and every channel rate above is
an exact number of slot-rounds. Each slot names a channel, an alternate
channel and a five-bit round mask. In round r the slot serves the alternate
when the alternate is valid and bit r of the mask is set, and otherwise the
channel when it is valid. A plain 64-slot calendar gives 3.125 Gb/s per slot,
which cannot serve 10GBASE-R (3.2 slots) or 40GBASE-R (12.8 slots) exactly,
and that is the reason for the rounds.

Software keeps the lanes of enabled channels disjoint and within 0 to 39, and
gives every enabled channel its rate in slot-rounds, spread evenly over the
pass. The exact calendar rules are in the interface specification.

The calendar fetches the next slot's entry a cycle ahead, which keeps the
64-to-1 table select out of C0. Slot 0 reads the table directly, because a
commit replaces the active bank, calendar included, on the edge that ends the
wrap cycle, and the calendar relies on the bank changing only on that edge.
One clk_core cycle after the synchronized commit request is seen, the
channels whose enable, type or first lane would change are captured in 16
gated flops, so that their reconfiguration pulse is ready in the wrap cycle.
A request must therefore be seen at least one cycle before a wrap to be
applied at it.

Context and forwarding
----------------------

Every per-channel field lives in the two context macros, as one 92-bit word
per channel at the channel's address. The first macro holds bits 45 to 0 and
the second bits 91 to 46.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - bits
     - field
     - updated in
     - initial value
   * - 57:0
     - scrambler state, bit 0 the most recent scrambled bit (S0 of IEEE 802.3
       Figure 49-8)
     - C5
     - zero
   * - 71:58
     - marker counter M
     - C2
     - zero
   * - 76:72
     - lane pointer p
     - C2
     - zero
   * - 80:77
     - deletion debt, saturating at 15
     - C2
     - zero
   * - 81
     - in-packet flag
     - C4
     - zero
   * - 82
     - M is not zero
     - C2
     - zero
   * - 83
     - debt is not zero
     - C2
     - zero
   * - 91:84
     - unused, written as zero
     -
     - zero

Bits 82 and 83 repeat what M and the debt say, so that the marker and
deletion decisions at C2 need no compare after the macro output. The
initial context is the all-zero word.

Each field is updated in the stage that uses it, as a one-cycle loop, so a
slot of the same channel one cycle later takes the new value straight from
the stage ahead of it. The context is read at C1 and written back at C6. A
read in the same cycle as a write to the same address returns the old data,
so the macro holds the result of every older slot of the channel at a
distance of 6 or more, but not of those at distances 1 to 5. For those, C1
finds the newest older slot of the same channel and generation, and its
results are forwarded from the registers in the table. The registers beyond
C6 exist only to hold these results and form the write-back shift register.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - fields
     - loop
     - results held for forwarding
   * - M, p, debt and bits 82 and 83
     - C2
     - stages C3 to C6
   * - in-packet flag
     - C4
     - stages C5 and C6, write-back registers C7 and C8
   * - scrambler state
     - C5
     - stage C6, write-back registers C7 to C9

Back-to-back slots of one channel at any distance therefore see exactly the
result of processing them in sequence. The back_to_back run checks
distances 1 to 8.

Per-channel flops hold a generation bit and two context-valid bits, one for
each generation value. A commit that changes a channel's enable, type or
first lane toggles its generation bit and clears the valid bit of the new
generation only, because the slot that issued in the wrap cycle still reads
the macro at C1 under the old generation. A write-back sets the valid bit of
its own generation and clears the other. Every slot carries its generation,
type and first lane from C0, and context is forwarded and written back only
between slots of one generation, so slots that were in flight at the commit
cannot hand their old context to the reconfigured channel. A slot that finds
its valid bit clear and nothing to forward starts from the initial context.
The first slot of the new generation clears the BIP-8 of all the channel's
lanes at C6 before it adds its own blocks.

Idle deletion
-------------

A multi-lane channel sends alignment markers in slots that carry no MAC
data, so the MAC's entries would accumulate by one entry for each marker
slot. The block pays this back by deleting whole all-idle entries, as
IEEE 802.3 Clause 82 allows for idle control characters. Each marker slot adds
one entry to the channel's deletion debt, so a 40GBASE-R channel owes one
entry per marker round and a 100GBASE-R channel five. Because 4 divides both
lane counts, markers fill whole slots.

At a data slot of a multi-lane channel, C2 deletes when the debt is above
zero, the channel's hold-off has expired, the entry at the read pointer is
present and all idle, and the next entry is present. The slot then reads the
next entry instead, both entries are freed, the debt falls by one and the
hold-off counter loads 16. The counter counts down once per clk_core cycle,
and it has expired for the channel's next slot when that slot finds it at
most 1 at C1. Two deleting slots of one channel therefore issue at least 17
clk_core cycles apart. The idle flags and the synchronized write pointer are
sampled together at C1, so a flag is used only for an entry that the pointer
already shows. A MAC that never sends an all-idle entry is slowed by credit
and never overrun. An entry written while parity injection is on is never
flagged all idle, so it is always read and its parity error counted.

The hold-off limits a channel to one deletion in 17 clk_core cycles, and the
remaining debt is carried forward. Without it, a 100GBASE-R channel that has
just sent a marker round deletes five entries in consecutive slots. That
empties its eight-entry buffer faster than the credit loop can bring new
entries in, so a later data slot of the next packet finds no entry and sends
error blocks inside a good packet. The spacing exceeds the credit loop's own
round trip, in which the credit pointer and the write pointer each pass a
two-stage synchronizer and the entry passes the port and buffer write
registers, so the MAC has time to replace the extra entry that one deletion
takes before the next deletion. At the reset marker period the debt is paid
long before the next marker round. A short test period can leave debt
outstanding, which slows the MAC by credit but causes no error.

A data slot that finds no entry present is an underrun. It sends four idle
blocks, or four error blocks if the channel is inside a packet, and is
counted for the channel.

Markers, lanes and BIP-8
------------------------

Lane distribution is round robin within the channel's lanes. A slot of a
channel with 4 or 20 lanes sends block k on lane F + p + k, after which the
lane pointer p advances by 4 modulo L. A one-lane channel sends all four
blocks on lane F. The fec_lane field of each block is the global lane number.

A round of a multi-lane channel is L/4 of its slots. At the end of each
round the marker counter M becomes zero when it is at least P - 1, where P is
the marker period, and M + 1 otherwise. A round that starts with M equal to
zero is a marker round, in which every slot carries four alignment markers
instead of data. Each lane therefore carries one marker and then P - 1 other
blocks, repeatedly. P is a register with a reset value of 16,384 blocks per
lane, as in IEEE 802.3 Clause 82.2.7, and can be made short for tests. The
active P passes two registers on its way to C2, so every slot uses the period
that was in force in its C0 cycle, and a commit that changes P acts from the
first slot after its wrap. Comparing with at least P - 1 rather than equal
lets a running channel whose M lies beyond a new, shorter period wrap at its
next round end. The initial context has M and p at zero, so the first round of a
channel after a reset or a reconfiguring commit is a marker round.

Marker encodings follow IEEE 802.3 Table 82-2 for 100GBASE-R and Table 82-3
for 40GBASE-R. BIP-8 is kept for every global lane in 40 eight-bit flop
registers, with bit assignments as in IEEE 802.3 Table 82-4 and
Clause 82.2.8. Marker slots consume no entry and do not advance the
scrambler or the in-packet flag. One-lane channels have no markers, no debt
and no BIP-8.

Encoding and scrambling
-----------------------

The four encoders map each 72-bit word to a 66-bit block as in IEEE 802.3
Clause 49.2.4, with a per-channel transmit state that turns words out of
sequence into error blocks. Each 72-bit word carries even parity in the
buffer, and a word with bad parity is encoded as an invalid word. The
scrambler is the self-synchronizing x^58 + x^39 + 1 scrambler of IEEE 802.3
Clause 49.2.6, run per channel over the four payloads of a slot as one
256-bit word. Sync headers and markers are not scrambled. The word classes,
block formats and state rules that the testbench checks are given in the
interface specification.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 18 22

   * - group
     - macros
     - organization
     - clocks
     - contents
   * - channel buffer
     - five fakeregfile_128x64
     - 128 x 320 bits at address {channel[3:0], index[2:0]}, macro m holds
       bits 64m+63 to 64m
     - write clk_sys, read clk_core
     - four 72-bit words, 4 parity bits, 28 bits written as zero
   * - context
     - two fakeregfile_32x46
     - 32 x 92 bits, entries 0 to 15 used
     - clk_core
     - per-channel context

Each macro sits behind a wrapper with the kit's pin names. The kit's shipped
model has other pins, so the project supplies its own model. Read data is
valid in the cycle after the address, wmask is tied high, and the design never
depends on a read during a write to the same address. Read pointers, credit
pointers, the 128 idle flags, the context-valid and generation bits, the
deletion hold-off counters and the BIP-8 registers are flops.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - clock
     - source
     - period
     - contents
   * - clk_sys
     - port, west
     - 1.000 ns
     - MAC input, buffer write side, write pointers, credit return
   * - clk_pma
     - port, east
     - 1.280 ns
     - FIFO read side, fec\_ output registers
   * - clk_core
     - glitch-free multiplexer of clk_sys and clk_pma
     - 1.000 ns or 1.280 ns
     - calendar, context, buffer read side, datapath, FIFO write side,
       active configuration
   * - hclk
     - port, south
     - 2.500 ns
     - AHB-Lite slave, standby bank, status
   * - scan_clk
     - port, south
     - 10.0 ns
     - every register in SHIFT

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - mode
     - clk_core
     - scan_mode, scan_en
     - crossings timed as synchronous
   * - FUNC_SYS
     - clk_sys
     - 0, 0
     - clk_sys to and from clk_core
   * - FUNC_LINE
     - clk_pma
     - 0, 0
     - clk_pma to and from clk_core
   * - SHIFT
     - scan_clk
     - 1, 1
     - none, since every chain stays within one clock domain

FUNC_SYS serves mixed breakouts from the switch core's clock. FUNC_LINE runs
the datapath on the line clock for a fixed latency, which one-step time
stamping needs. No other clock is created in any mode, virtual clocks
included, and in SHIFT only scan_clk exists.

Test multiplexers
~~~~~~~~~~~~~~~~~

Each clock root has a test multiplexer that selects scan_clk when scan_mode
is high. The kit has no two-input multiplexer cell,
so each is an INVx2 on scan_mode and an AO22x2, instantiated in the RTL so
that synthesis keeps the clock path as drawn and the constraints can reach
its pins by name. The AO22x2 is an SLVT cell, because it adds to the
insertion delay of every tree behind it. Its select is static, so
scan_mode may change only while the clocks are stopped, or the root can
glitch.

Glitch-free multiplexer
~~~~~~~~~~~~~~~~~~~~~~~

clk_core is made from the clk_sys and clk_pma roots by two ICGx2 cells, one
on each root, whose outputs meet in one AO21x2 cell. All three are SLVT
cells, which take about 40 ps off the clk_core insertion delay at the slow
corner::

  clk_core = (clk_pma gate output AND pma_selected) OR clk_sys gate output

Each gate's enable comes from a two-stage synchronizer clocked on the falling
edge of that gate's own clock, so the enable changes only while the gate's
output is low. The two requests are interlocked. The clk_sys side asks to
open when the select is low and the clk_pma side is closed, and the clk_pma
side asks to open when the select is high and the clk_sys side is closed, so
one gate closes before the other opens. pma_selected is the clk_pma enable
ANDed with the inverse of scan_mode. It is the "clk_pma selected" state, which
changes only in a gap of clk_core, at least half a clk_pma period from any
rising edge, and is used in place of a separate mode bit. The select comes from the mode control and follows the active
configuration.

The clk_core reset sets the clk_sys enable and clears the clk_pma enable at
once, so a datapath reset returns clk_core to clk_sys without waiting for
clk_pma, which may be stopped. A stopped clk_pma that rests high keeps its
gate's latch closed, so the gate output could stay high. The extra AND input
of the AO21 drops the clk_pma side in that case. A short clk_core pulse is
possible only while every clk_core register is held in reset.

In scan_mode the clk_sys gate is forced open through its test enable and
pma_selected is held low, so scan_clk reaches clk_core through the clk_sys
root without a test multiplexer of its own. This keeps one cell out of the
clk_core path, which would otherwise come within about 10 ps of its 420 ps
insertion budget. The flops of the multiplexer are not on the scan chains.

The sign-off constraints fix the multiplexer in each functional mode by case
analysis on two pins, u_clock_switch/u_pma_enable/Y (pma_selected) and
u_clock_switch/u_gate_sys/u_icg/ENA, at the mode's steady values. The paths
that carry a switch are timed with those pins free: each enable leaves its
synchronizer on the falling edge of its clock, and every load, the gates and
the clk_core registers behind the switch included, takes it on the next
rising edge, half a period later. The merged constraint set that the flow
closes times every clk_core register under both source clocks, these paths
included, so that repair sees them. At sign-off the project's switch paths
check (``make check-switch-paths``) reads each functional mode's constraints,
frees pma_selected and the open gate's enable, closes the other gate at its
own enable, and requires setup and hold slack of at least zero on these paths
at both corners: FUNC_LINE times pma_selected's clk_core loads, clk_core being
clk_pma there, and FUNC_SYS its clk_pma loads and the clk_sys gate's enable.
The sign-off modes keep the case analysis because with pma_selected free the
crossing check also reads the mode bit's paths into clk_core in FUNC_SYS as
crossings without a synchronizer; they are safe only because pma_selected
changes while clk_core is stopped, which the clock switch simulation
asserts at every switch.

Mode switch
~~~~~~~~~~~

Software commands a switch by committing a new clock select with the group
idle. While the active select differs from the multiplexer's state, C0 stops
at the next calendar wrap. Once the pipeline is empty and the FIFO has
drained, the multiplexer switches, and when its state matches the select C0
resumes with slot 0 of round 0. In FUNC_LINE reading then starts again at the
fixed fill, so every switch gives the same latency. The stop is not
registered, so a commit that changes the select at a wrap already holds
slot 0 of round 0 in the next cycle. The pipeline counts as empty when no
issued slot is in C1 to C7, and the FIFO as drained when the write side sees
it empty.

Clock trees
~~~~~~~~~~~

Each root gets its own tree of SLVT BUFx12 buffers, in clusters of at most 30
sinks within 40 um. The tree builder estimates clock wires on M5, where they
are routed. The glitch-free multiplexer is moved to the core's centre before
the build, so that clk_core's tree starts there, and its two gates take
their clock straight from the test multiplexers. The two flops of
pma_selected's synchronizer take the falling edge from the net below the
clk_pma register tree's root buffer, through one BUFx4f SLVT, rather than
from a leaf. pma_selected has about 530 ps of logic to the FIFO's pacing in
half a clk_pma period, and the earlier launch gives it about 55 ps, while
the buffer keeps the synchronizer within the 80 ps skew of scan_clk in
SHIFT, of clk_pma and of the clk_core crossing.

The register files' clock pins are held off the nets while the trees are
built, since the builder would put all of them on one macro tree that
arrives well before the flops. Each pin then gets a leaf buffer of its own,
driven from the net that feeds the nearest leaf buffer, so that it arrives
with the leaves, and placed beside the pin outside the macro's halo. A pin
loads 25 fF, as much as a leaf of 30 flops, and one that shared a leaf with
flops gave that leaf 84 ps of slew at the typical corner (run r09).

The data-side clock gates (the register banks of the AHB slave, the active
configuration and the status snapshot) are instantiated as ICGx1 RVT cells.
Their 46 ps at the slow corner made the gated branches of clk_core the
latest, and the builder then padded clk_core's register branch with about
60 ps of delay buffers to match. Since scan_clk reaches every clk_core
register through that tree, its insertion in SHIFT missed 350 ps (357.0 ps
in run r12). The flow therefore swaps each gate for ICGx2 SLVT before the
trees are built, which takes about 14 ps off every gated branch. If the
builder still pads the register branch behind the glitch-free multiplexer,
buffers come off the end of that pad while its latest sink stays within half
a buffer of the gated branches' latest.

The builder pads the clk_sys and clk_pma register trees with delay buffers up
to its estimate of clk_core's latency. The flow then removes buffers from the
end of each pad until the partner's registers arrive about 45 ps before
clk_core's on average, at the slow corner and in the mode in which the two
are synchronous. The pad is also on scan_clk's way to those registers in
SHIFT, so a shorter pad keeps the scan_clk insertion down, while the
crossing skew stays well inside 80 ps.

hclk and scan_clk enter on the south edge below the core's centre. The
builder gives scan_clk two levels of buffers placed near the test
multiplexers, which leaves the port to drive the wire up from the edge, so
the flow replaces them with one buffer beside the port. That buffer is a
BUFx12f, which brought scan_clk to the clk_sys test multiplexer's output
5 ps sooner than BUFx12 on the r12 database.

Resets and crossings
--------------------

rst_sys_n and rst_pma_n each reset the whole datapath (the clk_sys,
clk_core and clk_pma logic), because the buffer and FIFO pointers span the
domains. Each domain's reset is made as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - domain
     - asserted at once by
     - asserted later by
     - released
   * - clk_sys
     - rst_sys_n
     - rst_pma_n, at the second clk_sys edge
     - at the second clk_sys edge after rst_sys_n rises, or the fourth after
       rst_pma_n rises
   * - clk_pma
     - rst_pma_n
     - rst_sys_n, at the second clk_pma edge
     - at the second clk_pma edge after rst_pma_n rises, or the fourth after
       rst_sys_n rises
   * - clk_core
     - either port reset
     - none
     - after both other domains have left reset, through two-stage
       synchronizers

Each domain has a two-stage reset synchronizer with asynchronous assertion
from its own port reset. The other port's reset is first caught by a
synchronizer whose input is tied high and whose asynchronous reset is that
port, so a short pulse, or one that comes while this domain's clock is
stopped, still resets the domain. The caught reset then passes both stages of
the reset synchronizer, so a reset on one side never changes the other
side's port outputs between clock edges. The clk_core logic drives no port
and is asserted at once by either port reset. Its release waits for a done
flag from each of the clk_sys and clk_pma domains, which falls at once with
either port reset and rises at the first edge after that domain's own
release. Both flags pass two-stage synchronizers into clk_core ahead of its
reset synchronizer, so with clk_pma stopped the clk_core logic stays in
reset. A two-stage clk_sys copy of the clk_core reset drives the mac_ready
port register. The glitch-free multiplexer is reset with clk_core.

The context-valid bits clear, the buffers empty and the active configuration
returns to its reset value, which disables every channel, sets the marker
period to 16,384 and selects clk_sys. mac_ready stays low until every
datapath domain is out of reset, and when it rises the MAC holds eight
credits for each of the 16 channels. Because the other port's reset arrives
two edges late, the fec\_ port can send one more entry after rst_sys_n, and
the mac\_ port can still take entries and return credits for two clk_sys
edges after rst_pma_n. The interface specification lists both as known
deviations. Entries of a disabled channel wait in its buffer, so software
drains a channel before it disables or reconfigures it.

ahb_hresetn resets the AHB interface, the interrupt registers and the request
flags at once. It clears the standby bank at the third hclk edge after the
first edge that samples it low, and holds a transfer that arrives before then
with wait states. That delay has no reset of its own, so ahb_hresetn must be
low over at least three hclk edges at power-up. ahb_hresetn is released in
step with hclk and timed like the other ahb\_ inputs, with no release
synchronizer, so the slave takes an access in the first cycle after it.
Traffic is untouched. Commit and snapshot use four-phase level handshakes, so
a reset on either side can withdraw a request but never create one. The hclk
synchronizers of the acknowledges and of the event counters keep their state
through ahb_hresetn, so a withdrawn request is not raised again while the
datapath still acknowledges it, and the reset shows as no event.

A commit that ahb_hresetn withdraws is applied at a wrap with the standby bank
as written before the reset, or not at all, apart from the one hazard given
at the end of this section. The request flag in hclk falls at once, but
clk_core holds its own copy in the two stages of the request synchronizer
(u_config_active/u_commit_req_sync), and a clock edge is needed to clear
them. With clk_core running they fall within three clk_core edges of
the assertion (3.84 ns in FUNC_LINE), so only a wrap at one of those edges can
still apply the commit, and it copies the bank as written before the reset,
since the bank is cleared no sooner than 7.5 ns after the assertion. With
clk_core stopped, as in FUNC_LINE with clk_pma stopped, the stages would keep
the request until the clock returns, and a wrap in its first two cycles would
copy the cleared bank.

The delayed clear therefore also clears both stages asynchronously. The clear
is reset_delay[2] of the AHB slave, which rises at the third hclk edge after
ahb_hresetn is asserted, one edge before the standby bank is cleared, and
falls at the fourth edge after the release. It is taken straight from
the flop, so it cannot glitch, and scan_mode holds it inactive like every
internal reset. The third hclk edge comes at least 5.0 ns after the
assertion, so with clk_core running the clear finds both stages at 0 and
changes no flop. The apply term and the enable of the active bank's clock
gate therefore never fall between clk_core edges, which could load part of
the bank. With clk_core stopped, a clock that returns after the clear finds
the request removed, and the bank is cleared a whole hclk cycle later, which
the crossing's 1.0 ns bound keeps in order. A clock that returns before the
clear drops the request at its second edge, as a running clock does, and a
wrap at its first or second edge that comes ahead of the clear copies the
bank as written before the reset.

The release of the clear is not synchronized to clk_core. At the first
clk_core edge after the release the last stage still samples the cleared
first stage, so it cannot change, and a first stage that the release meets in
its recovery window resolves as the first stage of any synchronizer does. A
reset synchronizer would add two flops to the routed design and change
nothing. A request made after the release waits in hclk until the clear has
fallen.

One hazard remains. If clk_core returns while it holds the request, and its
first or second edge is a wrap at which the request would be applied, the
clear can reach the apply logic just as that edge arrives. The bank's clock
gate can then pass a short pulse, or the acknowledge, the reconfiguration
pulses and the bank can disagree, so part of the bank may be loaded. This
needs ahb_hresetn during a commit that clk_core has taken, and clk_core
stopped before the commit was applied. The clear reaches the synchronizer 5.0
to 8.5 ns after the assertion, at most 1.0 ns after the third hclk edge.
For a wrap at the first edge after the return, the clock must return within
the apply path's delay of that arrival. For a wrap at the second edge, the
window is one clk_core period earlier (1.28 ns in FUNC_LINE, 1.0 ns in
FUNC_SYS). The apply path runs from the clear through the last stage's
output to the apply term, the bank's clock gate and the acknowledge and
reconfiguration flops. Its delay is estimated at a few hundred picoseconds
and is not timed, because OpenSTA leaves the clear-to-output arcs of flops
disabled by default.

The RTL is not changed for this hazard, because any asynchronous clear that
feeds a synchronous enable has such a window. A later commit reloads the whole
bank, but it does not restart a channel whose configuration was loaded without
its reconfiguration pulse. The change mask compares the standby bank with the
active one, so committing the same bank again finds no change for that
channel. Software avoids the hazard by not asserting ahb_hresetn during a
commit while clk_core is stopped. Where that cannot be ruled out, it
commits once with every channel that the withdrawn commit would have changed
disabled, and then again with those channels enabled, as the interface
specification states under Resets that meet a request.

In scan_mode every internal reset is held inactive.

.. list-table::
   :header-rows: 1
   :widths: 18 28 12 12 30

   * - from, to
     - contents
     - FUNC_SYS
     - FUNC_LINE
     - scheme
   * - clk_sys to clk_core
     - buffer entries, idle flags, Gray write pointers (16 x 4 bits)
     - timed
     - asynchronous
     - pointer synchronizers, entries qualified by them
   * - clk_core to clk_sys
     - Gray credit pointers (16 x 4 bits)
     - timed
     - asynchronous
     - synchronizer
   * - clk_core to clk_pma
     - FIFO entries, write pointer
     - asynchronous
     - timed
     - synchronizer, bypassed in FUNC_LINE, entries qualified
   * - clk_pma to clk_core
     - FIFO read pointer
     - asynchronous
     - timed
     - synchronizer, bypassed in FUNC_LINE
   * - hclk to clk_core
     - standby bank
     - asynchronous
     - asynchronous
     - four-phase commit request qualifies the copy at a calendar wrap
   * - hclk to clk_core
     - withdrawal of the commit request (reset_delay[2])
     - asynchronous
     - asynchronous
     - asynchronous clear of both request synchronizer stages, released
       without a synchronizer
   * - hclk to clk_sys
     - INJECT bit
     - asynchronous
     - asynchronous
     - synchronizer
   * - clk_core to hclk
     - counters, FIFO fill range
     - asynchronous
     - asynchronous
     - four-phase snapshot handshake qualifies the held copy
   * - clk_core, clk_sys, clk_pma to hclk
     - clk_pma selected, switch pending, datapath ready
     - asynchronous
     - asynchronous
     - synchronizers, reset by ahb_hresetn
   * - clk_core to hclk
     - interrupt events
     - asynchronous
     - asynchronous
     - 4-bit Gray event counters, one step per cycle with an event

A deletion moves a channel's read pointer by two, which is two Gray bits at
once. Each channel therefore has a separate credit pointer that follows the
read pointer by at most one step per cycle, and only the credit pointer
crosses to clk_sys. Assertions in the RTL check that every Gray pointer
changes by at most one bit per cycle at its source, and that each copy seen
through a synchronizer does too. Two copies are exempt. The clk_sys copy of a
credit pointer may move two steps, since skew within the crossing's bound can
put two steps into one sample. The clk_pma copy of the FIFO write pointer is
checked in FUNC_LINE only, because in FUNC_SYS the faster clk_core can move
the pointer more than once between clk_pma edges, and by any distance while
clk_pma is stopped.

Every asynchronous crossing is bounded by set_max_delay -ignore_clock_latency
of at most 1.0 ns with set_false_path -hold. No blanket false path and no
clock group hides a path that a mode times.

Output FIFO and pacer
---------------------

The FIFO holds six flop entries of 289 bits (valid, 24 lane bits and 264
block bits). Its pointers count modulo twice the depth and cross in a Gray
code. For depths that are not a power of two the code is the run of the
reflected Gray code that starts at 2\ :sup:`W-1` - depth, where W is the
pointer width, because its first and last words differ in one bit. Every
word is taken relative to the first, so a pointer in reset reads zero on both
sides of the crossing.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - parameter
     - value
     - use
   * - DEPTH
     - 6
     - entries, 6 or 7 by the plan
   * - HIGH_MARK
     - 12
     - slots issued and not yet seen read at which FUNC_SYS issue stops
   * - LINE_FILL
     - 2
     - entries present at which FUNC_LINE reading starts
   * - pacer
     - 51 in 64
     - clk_core cycles in FUNC_SYS in which issue is allowed, evenly spread

In FUNC_SYS the pacer allows issue in 51 of every 64 clk_core cycles, which
is a little above the 50 in 64 (781.25 MHz) at which clk_pma drains the FIFO.
The loop from issue at C0 through C7, the FIFO and both pointer synchronizers
is about 12 ns, far longer than six entries last at the read rate. A room
check at C0 alone would therefore give only 120 to 187 Gb/s. Instead the
write side holds issue, and the calendar with it, only when the number of
slots issued and not yet seen read reaches the high mark. The issue enable is
a register that combines the pacer's turn with that count, and in FUNC_LINE
the "clk_pma selected" state overrides it. The FIFO then absorbs only pacing
jitter, pointer lag and clock drift. An entry that arrives at a full FIFO,
which only a stopped clk_pma can cause, is dropped, and a registered event
counts it.

High mark
~~~~~~~~~

The high mark is compared with the count of slots issued at C0 and not
dropped, less the read pointer seen through its synchronizer, so it counts slots in C0 to C7 as well
as entries in the FIFO and is larger than the depth. It must be high enough
that the reader never finds the FIFO empty in steady state at full load, and
low enough that the write side never finds it full while clk_pma runs.

The mark was set with a cycle model of the issue-write-read loop in Python,
written register for register after the FIFO's RTL (model/fifo_cycle_model.py,
run by ``make fifo-model``). It covers the pacer, the
seven cycles from issue to the C7 write, the drop at a full FIFO and both
two-stage pointer synchronizers, and a synchronizer stage that samples within
20 ps of its source's change takes the old or the new value at random. Each
setting had 72 runs of 30,000 clk_core cycles, over clk_pma offsets of 0 and
plus or minus 100 ppm, eight starting phases and three seeds, with 45 ps
clock to output. The table gives its results for each setting's 1,518,750
reads. Runs with 120 ps clock to output and a 40 ps window, and with 10 ps and
5 ps, gave the same outcome at every setting.

.. list-table::
   :header-rows: 1
   :widths: 9 9 18 14 17 17 16

   * - depth
     - mark
     - reads that find the FIFO empty
     - entries dropped
     - fill seen by the write side at a write
     - entries seen by the reader
     - true fill
   * - 6
     - 11
     - 63,256
     - 0
     - 3 to 5
     - 0 to 2
     - 2 to 4
   * - 6
     - 12
     - 0
     - 0
     - 4 to 5
     - 1 to 3
     - 3 to 5
   * - 6
     - 13
     - 0
     - 30,373
     - 4 to 6
     - 1 to 3
     - 3 to 5
   * - 7
     - 12
     - 0
     - 0
     - 4 to 5
     - 1 to 3
     - 3 to 5
   * - 7
     - 13
     - 0
     - 0
     - 5 to 6
     - 2 to 4
     - 4 to 6
   * - 7
     - 14
     - 0
     - 30,373
     - 5 to 7
     - 2 to 4
     - 4 to 6

At six entries 12 is the only mark that works, so the mark has no margin. A
seventh entry would allow 12 or 13, but it adds 289 flops and a wider read
multiplexer and moves the size further from the plan, so the FIFO stays at
six entries with a mark of 12. The workload run measures the fill range that
the write side sees.

FUNC_LINE
~~~~~~~~~

In FUNC_LINE the FIFO is a delay line of fixed length. Its pointer
synchronizers are bypassed by the multiplexer's "clk_pma selected" state, and
issue runs every cycle. Reading starts when exactly N = 2 entries are present,
and fec_valid stays low until then. Counting the cycle that presents the
buffer read address at C2 as cycle 0, the blocks are in the C7 register in
cycle 5, in the FIFO from cycle 6 and at the fec\_ port from cycle
7 + (N - 1) = 8, within the limit of 10 clk_pma cycles.

Floorplan
---------

The core was first sized from the planning figures and is now sized by the
flow from the synthesized netlist, at 50% utilization with a height of 1.2
times the width. In run r03 the netlist's 8,624 um2 of instances gave a core
of 17,212 um2, 119.8 x 143.6 um, and with a margin of about 2 um a die of
123.9 x 147.9 um. The outline becomes a goal on die_area_um2 at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - derivation
   * - fakeregfile_128x64
     - 8.36 x 33.6 um = 280.9 um2, five make 1,404.5 um2
   * - fakeregfile_32x46
     - 6.08 x 16.8 um = 102.1 um2, two make 204.3 um2
   * - macros
     - 1,608.8 um2 of outline, 1,540 um2 by their Liberty area, which
       synthesis counts
   * - standard cells (planning)
     - about 7,000 um2
   * - core at 50% utilization (planning)
     - (7,000 + 1,609) / 0.50 = about 17,200 um2
   * - core outline at height 1.2 times width (planning)
     - width sqrt(17,218 / 1.2) = 119.8 um, so about 120 um by 144 um
   * - core in run r03
     - 8,624 / 0.50 = 17,212 um2, 119.8 x 143.6 um
   * - die in run r03
     - 123.9 x 147.9 um
   * - column A height
     - 3 x 33.6 um = 100.8 um
   * - column B height
     - 2 x 33.6 um + 2 x 16.8 um = 100.8 um
   * - west pins
     - 312 on 144 um, one per 0.46 um
   * - east pins
     - 291 on 144 um, one per 0.49 um
   * - south pins
     - 124 on 120 um, one per 0.97 um
   * - M7 tracks across the core
     - 120 um / 0.064 um = 1,875, of which at most 625 are reserved

The macros have all their pins on one edge (M4) and are never rotated. With
orientation R0 the pins face west, and mirrored about the vertical axis (MY)
they face east. Both columns are 100.8 um tall and centred in the core's
height, which leaves about 21 um of rows above and below them.

Column A holds buffer banks 0 to 2 at MY, 2 um inside the west edge of the
core, with pins facing east. Column B starts 24 um east of column A. Banks 3
and 4 stand in its middle at R0 with pins facing west, so the two columns
face a buffer channel 24 um wide that holds the input registers, the write
fan-out, the read registers and the pointer logic. The channel has no
placement blockage, because a partial blockage there left detailed placement
without legal sites for those registers (run r02). The two context macros
stand below and above banks 3 and 4 at MY, with pins facing east toward the
scheduler and the scrambler, and are aligned with the banks' east edge. That
leaves a notch 2.3 um wide west of each context macro, and each notch gets a
soft placement blockage. Every macro has a keep-out halo of 2 um.

The MAC pins are on the west edge with clk_sys and rst_sys_n, the FEC pins on
the east edge with clk_pma and rst_pma_n, and the AHB and scan pins on the
south edge with hclk. West and east pins use M4 and M6, and south pins use
M5. The north edge has no pins. The MAC inputs cross column A on M6, and the
datapath runs west to east from the buffer channel to the fec\_ registers at
the east edge. The standard cells have no placement regions.

The 288-bit read from five macros and the 264-bit bus to the east edge share
M6 and M7 with both clock trunks, and this is the main routing risk. M6
capacity over the macro columns was checked in the design review.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 46 16 24

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the standard-cell rows
     - 0.018
     - 0.54
   * - M5
     - straps across the core and the macros' M4 supply bars
     - 0.12
     - 2.16
   * - M6
     - straps across the core
     - 0.288
     - 4.32
   * - M7
     - straps that are the block's supply pins
     - 0.544
     - 5.4

The pitch is that of one VDD and one VSS strap. The grid is sized for the
register files, which draw most of the current in the smallest area. A
buffer macro draws about 7.0 mW and a context macro 6.3 mW (run r09), which
is the Liberty internal power of the kit's register-file view at the
workload's activity plus the specification's 1.5 or 0.8 mW. That is 10 mA
and 9 mA at 0.7 V, against a budget of 21 mV per rail. The current enters a
macro's M4 bars only where an M5 strap crosses them, through a two-cut V4
via, and reaches M6 through two-cut V5 vias and M7 through six-cut V6 vias.
Sign-off counts 11.8 ohm a cut for V4 and V5 and 8.2 ohm for V6, and 0.463,
0.380 and 0.401 ohm a square for M5, M6 and M7.

A context macro is 6.08 um wide and 16.8 um tall, with 11 bars of each net.
The cuts that carry its current, and their drop at 9 mA, follow from the
pitches:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - path
     - M5 5.4, M6 5.4, M7 10.8 um (run r09)
     - M5 2.16, M6 4.32, M7 5.4 um
   * - V4, bars to M5
     - 1.1 straps x 11 bars x 2 = 24 cuts, 0.49 ohm, 4.4 mV
     - 2.8 straps x 11 bars x 2 = 62 cuts, 0.19 ohm, 1.7 mV
   * - V5, M5 to M6
     - 1.1 x 3.1 crossings x 2 = 7 cuts, 1.7 ohm, 15.6 mV
     - 2.8 x 3.9 crossings x 2 = 22 cuts, 0.54 ohm, 4.8 mV
   * - M6 to M7
     - a strap of each net within 5.4 um of any point
     - a strap of each net within 2.7 um of any point

The vias under the macro set the M5 and M6 pitches. Above them the current
runs on M7 to the top's M8 straps, which cross it every 25 um, so a point
can be 12.5 um from its feed. One M7 strap is 0.74 ohm an um, so halving the
M7 pitch halves the current that each strap carries to its feeds. The
block's own signals use little M7 (1,100 um of wire in run r09), which leaves
the tracks for it.

Before the rebuild the grid was judged on the placement of run r07 with the
instance power of run r09, with OpenROAD's static analysis fed at the same
M7 points as sign-off. It gave 1.59% on VDD and 2.11% on VSS, where the old
grid read 4.38% on VDD in the same setup (sign-off: 4.41%). The figure of
the routed block is in the run records.

The straps cost routing tracks. An M5 strap with its spacing takes four of
45 M5 tracks in each 2.16 um, so the pair takes 18%. An M6 pair takes 12 of
67 tracks in each 4.32 um, also 18%, and an M7 pair about 22 of 84 tracks in
each 5.4 um.

The macros get their own grid region with a 2 um halo, in which the M5
straps join their M4 supply bars. The V6 vias between M6 and M7 use a cut
pitch of 0.34 by 0.08 um, because at the default pitch they stand closer than
the kit's rule allows. The top's M8 and M9 form its own grid and join the M7
straps where they cross, and those crossings are where the IR analysis feeds
the block. Signals route on M1 to M7.

One M7 track in three is left free for the top's buses that cross the group.
Every third track, counted over all of them, gets a routing obstruction one
wire wide, which the LEF abstract also carries. Where a supply strap covers
or crowds a track whose turn it is, the next free track takes the turn, so
exactly a third of the tracks are reserved (645 of 1,935).

The static drop limit is 3% of the supply per rail, with each 128x64 macro
counted at 1.5 mW and each 32x46 macro at 0.8 mW (9.1 mW for the seven). This
limit is the block's share. The top's own drop down to the M7 pins adds to
it. The grid that the analysis assumes above M7 is described in the
integration notes.

Scan
----

Scan is inserted on the netlist at the floorplan step. Each plain flop is
replaced by the SDFH scan flop of the same drive and threshold. The kit has
no scan flop with an asynchronous reset, so each reset flop gets an AO22
multiplexer in front of D that selects the scan input while scan_en is high.
In scan_mode every internal reset is held inactive, so these flops shift like
the others. The flops of the glitch-free multiplexer stay off the chains.

After global placement every scan flop is traced to its clock root (clk_sys,
clk_pma, clk_core or hclk) and stitched into 16 chains, each within one
domain. A domain gets chains in proportion to its flops, at least one. Each
chain takes a strip of its domain's flops in west to east order, running up
the west half of the strip and back down the east half, so that both ends lie
near the south edge. A chain never ends on a flop that takes its data from
another domain, a port or a tie cell, nor on a flop that a port reset clears
(run r02). Each chain leaves through an AND2 with scan_mode, so scan_out stays
low in the functional modes.

The flow closes all modes with one merged constraint set, in which scan_mode
is free and scan_clk is timed beside the functional clocks. Its mean arrival,
and the register that the scan ports' budget counts from, then differ from
those in SHIFT. In run r13 the paths from the scan inputs to the chains'
first registers left the flow's hold repair at its 10 ps margin or above, and
read down to -13.2 ps in SHIFT at the fast corner after detailed routing
(-4.4 ps at sign-off). The merged set therefore gives the scan inputs a hold
budget 40 ps tighter than SHIFT does, so that their hold repair is done
before detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure in run r03
     - value
   * - scan flops
     - 9,672
   * - chains
     - 16, of 314 to 752 flops
   * - plain flops swapped to SDFH
     - 4,836
   * - reset flops given a scan multiplexer
     - 4,836

Budgets
-------

Stage budget
~~~~~~~~~~~~

The clk_core stage is closed at SS (0.63 V, 100 C) in FUNC_SYS, where its
period is 1.000 ns. The figures for the flop are those of SDFHx1 at SS.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 1000
   * - setup uncertainty
     - -30
   * - local skew allowance
     - -40
   * - clock to output
     - -91
   * - setup
     - -33
   * - 5% late derate on clock to output and logic
     - about -42
   * - left for logic and wire
     - about 764
   * - planned budget per stage
     - about 750

A budget of 850 ps, as first planned, leaves -66 ps of slack at SS even at
zero skew, so every stage is designed to 750 ps with RVT flops.

Loops and macro read
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - path
     - contents
     - estimate
   * - C2 loop
     - forwarding multiplexer, 14-bit increment and compare, read-address
       fan-out to five macros
     - about 620 ps
   * - C5 loop
     - forwarding multiplexer and about three XOR2 levels, since each
       next-state bit depends on 3 to 5 state bits, with the state's fan-out
       buffered
     - about 550 ps
   * - macro read, C2 to C3
     - clock to read data of the 128x64 macro
     - 218 ps typical, about 320 ps at SS

The macro has only a typical timing view, which sign-off times with a 10%
derate, so every figure that rests on it is an estimate. The SS figure is
scaled from the typical one by the standard cells' SS to typical ratio. A
separate read register at C3 keeps the encoders out of the macro's cycle.

Port paths
~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. Less
the 30 ps setup uncertainty, the block keeps 520 ps for each mac\_ path,
610 ps for each fec\_ output, 1,470 ps for each ahb\_ path and 5,970 ps for
each scan path. Every mac\_, fec\_ and scan port has a register at the port.
The AHB slave registers the address phase at the port and drives ahb_hrdata,
ahb_hreadyout and ahb_hresp in the data phase from those registers through
the read multiplexer, because a register on those outputs would answer every
read with the previous transfer's data.

Latency
~~~~~~~

In FUNC_LINE the latency from the buffer read address at C2 to the fec\_ port
is 7 + (N - 1) clk_pma cycles. With N = 2 it is 8 cycles, against the limit
of 10.

Size
~~~~

The plan estimated about 47,000 instances. The first synthesis at full size
(run r01) gave 49,690 cells and 8,416 um2. The trial netlist of run r03, with
the shortened C0, C2 and C4 paths, gave 52,938 cells and 8,769 um2, of which
1,540 um2 is the seven macros. The table compares it with the plan by part.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - part
     - planned instances
     - cells in run r03
   * - MAC side
     - 2,500
     - 4,307
   * - buffer read
     - 1,500
     - 2,270
   * - scheduler and context, with the context macros
     - 3,500
     - 5,162
   * - encoders and scrambler
     - 10,000
     - 9,087
   * - lanes, markers, BIP-8
     - 6,000
     - 8,539
   * - output FIFO
     - 5,500
     - 10,153
   * - registers and AHB
     - 5,000
     - 13,289
   * - clock multiplexers, resets and mode control
     - none
     - 108
   * - buffer macros and top level
     - none
     - 23
   * - buffering, clock tree and repair
     - the rest of about 47,000
     - counted after placement
   * - total
     - about 47,000
     - 52,938

Most of the growth is in the register banks. The AHB slave holds the standby
bank and the hclk copy of the snapshot (1,742 flops), the active bank holds a
second copy of the configuration in clk_core (1,140 flops), and the status
block holds the counters and their held copy (1,112 flops). Together with
their read multiplexer and the compare that finds reconfigured channels they
take 13,289 cells, against 5,000 planned. The output FIFO takes 2,058 flops
besides its synchronizers, and a 289-bit read multiplexer. The encoders are
larger than planned because the in-packet flag before each word is worked out
at C3 for both starting values, which takes eight more encoders. The scrambler
is smaller, since C4 already reduces its data term.

The output FIFO stays at six entries. A seventh would add 289 flops and their
share of the read multiplexer and move the count further from the plan, and
the cycle model holds line rate at six entries with a high mark of 12.

Placement in run r03 held 62,475 instances. Of these, 2,720 are taps and
end caps, 5,466 are tie cells, most of which hold the unused set pin of a
reset flop, and 4,836 are the scan multiplexers in front of the reset flops.
Placement removed 2,215 unused cells from the netlist and repair removed
3,593 buffers.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - target
     - value
   * - clocks
     - clk_sys 1.000 GHz, clk_pma 781.25 MHz, hclk 400 MHz, scan_clk
       100 MHz in SHIFT
   * - throughput
     - at least 200 Gb/s of MAC words and markers at the fec\_ port in the
       workload run
   * - FUNC_LINE latency
     - at most 10 clk_pma cycles from buffer read to fec\_ port
   * - setup
     - at SS, 0.63 V, 100 C, with 5% OCV
   * - hold
     - at SS and at FF
   * - clock uncertainty
     - 30 ps for setup, 8 ps for hold
   * - skew
     - 80 ps within each domain, and 80 ps between clk_core and its
       synchronous partner at the crossing registers in each functional mode
   * - insertion delay
     - 350 ps, and 420 ps for clk_core through the multiplexer
   * - asynchronous crossings
     - at most 1.0 ns each
   * - port budgets
     - mac\_ 450 ps in and out against clk_sys, fec\_ 640 ps out against
       clk_pma, ahb\_ 40% of hclk each way, scan 40% of scan_clk each way
   * - utilization and shape
     - 50% at the start, core 1.2 times as tall as wide
   * - layers
     - M1 to M7, one M7 track in three left for the top
   * - SLVT share
     - at most 32% of cells
   * - static IR drop
     - 3% per rail, 1.5 mW per 128x64 macro and 0.8 mW per 32x46 macro
   * - mode switch
     - with the group idle, no clk_core pulse narrower than 0.5 ns, and later
       traffic matches the reference model

Functional ECO
--------------

Release 1.2 carries the withdrawn-commit fix of the Resets and crossings
section as a functional ECO on the routed database of the base layout, which
is release 1.1's RTL. Its RTL stays unchanged, so that make rebuilds the base
database. The RTL
and test change is a patch that make applies to a copy of the tree, and the
copy is synthesized with the frozen synthesis script.

Release 1.1 has no spare cells, so the change is placed and routed. The
ECO's netlist differs from release 1.1's in the registers whose inputs the
patch changes, found by simulating both netlists from the same random values
at every register output and port, and only those registers' fan-in cones
are copied in. Release 1.1's netlist and the patched netlist differ in two
registers, the two stages of clk_core's commit request synchronizer, whose
asynchronous clear takes a cone of five gates (the withdrawal from the AHB
slave, scan_mode, and the datapath reset). Gate and net names of the two
netlists do not match, so the cone's inputs are found by the register or
port that drives them.

Each new cell is placed in the fill space next to the register whose cone it
serves, with every start cell fixed. Only the nets whose pins change are
routed again, together with the nets whose wiring runs within 0.5 um of a
new or changed cell, where held wiring could leave a pin without access. The
router sees every other net as fixed wiring. The slew and hold stages of the
flow then run as after routing.

The ECO's targets follow from the cone. They are checked by the ECO's
sign-off configuration, with every timing, clock, power, drop and layout
limit of the base.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - target
     - derivation
   * - cells added
     - at most 15
     - five cone gates, and up to ten buffers from the slew and hold stages
   * - start cells moved
     - 0
     - every start cell is fixed during legalization
   * - nets routed again
     - at most 200
     - nine nets whose pins change, and the wiring within 0.5 um of seven
       changed or new cells (about 18 nets per cell at this density)
   * - ports, pins, outline, clock tree
     - unchanged
     - the [frozen] table of the ECO's sign-off configuration

A register that an ECO adds joins the scan chain of the register whose clock
leaf it shares, right ahead of it, with a multiplexer in front of D for a flop
with an asynchronous reset. The release 1.2 change adds no register.

Verification
------------

A reference model predicts the fec\_ stream from the mac\_ stream and the
register writes. The self-checking top-level testbench has these runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it shows
   * - workload
     - FUNC_SYS, one 100GBASE-R, two 40GBASE-R and two 10GBASE-R channels at
       full load, the line rate and FIFO fill range, and the activity for
       power
   * - line
     - FUNC_LINE, two 100GBASE-R channels, every clk_pma cycle carrying its
       own slot-round with no gap and FIFO_FILL reading N = 2, from which the
       fixed pipeline gives 7 + (N - 1) clk_pma cycles (the ports do not show
       the buffer read itself), and a channel drained after a marker round
       with seven all-idle entries ahead of a packet start
   * - modeswitch
     - group idle, FUNC_SYS to FUNC_LINE and back, the same fill after every
       switch, a fill of at least 2 between a snapshot at the pending switch
       and one after it, later traffic matching the model (the clk_core pulse
       width is measured by the clock-switch check, since the testbench does
       not reach inside the block)
   * - reset_sys, reset_pma, reset_ahb
     - each reset alone in mid-traffic (reset_pma also with clk_pma stopped,
       reset_ahb also during a commit), a 0.5 ns datapath reset pulse
       between two clk_sys edges, credit restarting at eight per channel,
       port outputs changing only on their own clock's edges, an access in
       the first cycle that the interface allows after the reset
   * - markers
     - short marker period on 40G and 100G channels, BIP-8, back-to-back
       slots at the marker round, deletion with debt, the idle flags and the
       deletion hold-off on every channel
   * - back_to_back
     - one channel at slot distances 1 to 8, every context field, and in
       FUNC_LINE the deletion hold-off on all 16 channels with a deletion
       due exactly when it ends
   * - errors
     - bad control codes, underrun inside a packet, parity errors, a full
       FIFO with clk_pma stopped
   * - registers
     - every register, requests that meet on one register, commits that
       move a running 100GBASE-R channel's first lane next to a running
       40GBASE-R channel
   * - breakout16
     - sixteen 10GBASE-R channels, each at exactly 16 slot-rounds in 320,
       then all disabled and enabled again, restarting from the initial
       context

Every run also checks that mac_ready rises no sooner than 8 clk_sys edges
after the clk_sys domain leaves reset and 7 after the clk_pma domain's done
flag, as the reset chain gives.

The RTL's assertions (pointer steps, handshakes, context and lane ranges)
are held off until their reset has been seen low once, so the runs can start
from random values (Verilator's ``+verilator+rand+reset+2``). The resets of
the testbench start high, with scan_mode high, and all four fall together
just after time 0. scan_mode holds every internal reset inactive, so each
synchronized reset also falls with an edge and clears the registers behind
closed clock gates. Verilator evaluates an asynchronous reset only on its
edge, and without this start some random starts left the active
configuration bank at its random value (run f04).

Besides the testbench, smaller simulations cover cases that the top-level
runs cannot place exactly.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - simulation
     - what it shows
   * - clock switch (RTL and final netlist)
     - the switch and mode control alone, with the group idle, switched 68
       times at every phase of clk_pma against clk_sys, with no clk_core
       phase under 0.5 ns. The netlist version cuts the same cells, with
       their tree buffers, out of the routed netlist.
   * - interface cases (RTL and netlist)
     - a commit withdrawn by ahb_hresetn at each timing of the wrap, with
       clk_core stopped (FUNC_LINE with clk_pma stopped, returning after the
       clear or before it) and running (FUNC_SYS and FUNC_LINE), a datapath
       reset at the edge that loads a snapshot, and an entry sent without a
       credit 0 to 3 cycles before the credit returns, each against the
       outcome that the interface specification
       states. The netlist version runs the same testbench on a synthesized
       or final netlist, with the registers that it reads found by name.
