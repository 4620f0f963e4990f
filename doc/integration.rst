=================
Integration notes
=================

The block sits between the encoder, one block away on its north edge, and the DAC
interface, which abuts its south edge. Clock, ring and scan enter on the west edge. These
notes give what the neighbours, the ring host and the chip's power grid must provide.


DAC lanes and the DAC interface
===============================

Each DAC word holds one beat (eight samples) of four symbols at once, one from each slot.
Slot k's symbols begin 9k cycles into each 36-cycle round, and a symbol takes 36 cycles to
leave its engine. The block cannot put the symbols in sequence itself, because that takes
the buffer below and 27 cycles, while its latency from engine to DAC pin is bounded at 7
cycles and equal for every engine. The DAC interface therefore keeps a buffer for each slot
and lane and plays the symbols in order.

The buffer size follows from the rates. Played in sequence at 32 samples a cycle per lane,
a symbol takes 288 / 32 = 9 cycles, which matches one symbol every 9 cycles from the slots.
Beat b of a symbol (samples 8b to 8b+7) arrives b cycles after its beat 0 and is played
``T + floor(b/4)`` cycles after it. No beat may be played before it arrives, so
``T >= b - floor(b/4)`` for every b, which is largest at b = 35:

* T = 27 cycles. Each symbol starts playing 27 cycles after its beat 0 arrives.
* At that point 27 beats of the symbol are held. Afterwards four leave and one arrives each
  cycle, so 27 words of eight samples is the most held for each slot and lane.
* The symbol has been played out in cycle 35, one cycle before the same slot's next
  symbol begins, so one symbol's worth of space for each slot is enough.

In all the DAC interface needs 4 slots x 2 lanes x 27 words x 64 bits = 13,824 bits, and it
adds 27 cycles (20 ns) of latency. One more word for each slot and lane is needed if it
registers its inputs before the buffer. dac_sof[k] marks slot k's beat 0, zero symbols
included, so the interface can align each slot's buffer on it. dac_valid is low and the
lanes are zero while no slot carries a symbol, and while rst_n is asserted.

The DAC lanes leave from flops beside the pins, within the output delay given in the
specification's timing budget, and the DAC interface's capture clock is expected to have
the same insertion delay as the block's.


Bit stream and bs_sof
=====================

The encoder sends symbols in the order lo s, hi s, lo s+1, hi s+1, each symbol's bits in
subcarrier order, least significant first, padded with zeros to whole 256-bit words. The
number of words of each subband's symbol must equal the words per symbol set in the top's
WPS register, and the bits must match the loading tables, or the engines set their sticky
mismatch flag.

The encoder raises bs_sof with the first word of every symbol pair, which is the lo
symbol's first word, or the hi symbol's when the low subband is at 0 words per symbol.
After rst_n the block drops words until the first bs_sof, so the encoder may resume
anywhere after a reset of the block. A bs_sof anywhere else sets the framing flag, and the
block keeps its own count, so a host that sees the flag recovers with rst_n and the start-up
sequence below.

The bit stream ports take the input and output delays of the specification's timing
budget. bs_ready is low during a reset, falling as the reset asserts, and stays low after
rst_n until WPS has been written.


Ring host
=========

The ring carries frames as the specification's Configuration ring section gives them. Every
frame comes back at ring_out nine ring cycles after it entered, with opcode 9 or 10 where a
node executed it, 14 where the top refused it, and its own opcode where no node executed
it.

* A frame has taken effect in its node when it emerges at ring_out. Frames can follow each
  other back to back.
* A command that reaches the main domain completes later. The host reads CONTROL bit 2
  (command busy) clear before the next top command, TAB_CMD bit 0 clear before the next
  table command, and CONTROL bit 1 (apply busy) clear before writing beyond the top after
  an apply. Anything sent while busy is refused, and the refused bits show it. The
  exception is a span that starts at the top node (opcode 3 or 5 at hop 0), which executes
  there and in every node of its span and is never refused, so the host starts spans at
  node 1 or later. COEF writes for the next change may follow as soon as apply busy has
  cleared, because every engine's apply frame has taken its copy by then.
* Configure after rst_n. rst_n resets run, words per symbol, the coefficients in use and
  the main-domain flags, and keeps the ring registers and the tables. After rst_n the host
  waits until command busy and every TAB_CMD busy read 0, then writes every COEF register,
  writes the tables if they change, writes WPS, applies, and starts. The encoder then sends
  its next pair with bs_sof.
* After ring_rst_n the host waits three ring cycles before its first frame. The lane runs
  on, but the coefficient shadows are back at the pass-through, so the host writes every
  COEF register again before the next apply. WPS shows the values in use once command busy
  has cleared after the reset.
* Words per symbol and the loading fields change only while the lane is stopped and
  drained. One way is to hold the encoder at a pair boundary, let the stored symbols play
  out (the underrun flag is then set and should be cleared), stop, make the changes, start
  again and resume the encoder. Asserting rst_n and configuring again also works.
  Pre-emphasis and coefficients can change while running.
* The clip count is read by writing CLIPS, waiting for command busy to clear and reading
  CLIPS.


Clocks and resets
=================

* clk comes from the same source as the encoder's and the DAC interface's clocks. The
  block's insertion delay cap (see the specification, Clocking) matches theirs, and the
  parent balances the neighbours' clocks to the block.
* ring_clk and scan_clk are asynchronous to clk. scan_clk is used only in shift mode.
* test_mode and scan_en are 0 in functional mode and static in each mode. test_mode is 1 in
  shift mode, where it bypasses the reset synchronizers and puts scan_clk on both trees.
* rst_n and ring_rst_n are independent and may be asserted at any time. Registers reset
  synchronously, so the clock of each domain must run while its reset is asserted and for
  at least three cycles after it rises. A pulse of either reset of any width, even one that
  no clock edge sees, resets its domain as a long one does.
* In shift mode scan_clk reaches every engine at both its clk and ring_clk pins. The
  engine's layout keeps 80 ps more hold margin on every path between its two trees at
  every corner, so a parent must keep each engine's ring_clk pin within 80 ps of its clk
  pin at both corners. The skew is counted as the late arrival at one pin less the early
  arrival at the other, with the 5% derate. The block's top checks it after the clock tree
  and after routing, and the specification's Clocking section derives it.


Power grid
==========

The block's supply pins are its M9 straps, 1.7 um wide, VDD and VSS 2.7 um apart at a
5.4 um pitch a net, over the whole die height. The block's 2% static IR limit per rail is
shared between the engines and the top, because their drops add (see the specification).
The top's check assumes that the chip's grid crosses the M9 straps with VDD and VSS straps
that alternate 16.2 um apart, and feeds every M9 strap where a strap of its net crosses it.
From the die's lower edge, the VDD rows lie at 31.86 um plus multiples of 32.4 um (ten
rows, to 323.46 um) and the VSS rows at 15.66 um plus multiples of 32.4 um (eleven rows, to
339.66 um), so that each engine's middle row lies halfway between a VDD and a VSS row. A chip
grid that feeds the block less densely, or with its rows moved along the straps, can raise
the drop in the top above its share (see the specification's Top grid section).
The check uses the activity of the steady workload runs, in which the lane carries 225 Gb/s
with every engine busy, and 2 mW for each SRAM, so its figures are estimates.

The feed points are generated from the layout into the top's sign-off configuration
(``scripts/chip_feed.py``), and ``make feed-points`` fails when they no longer match it.


Engine abstracts and port budgets
=================================

The engine is handed over with its LEF abstract, Liberty views for each corner, netlist,
and SDC with budgets. Every engine port is registered at the boundary, so the path inside
the engine from or to a pin is one flop and its wire. The budgets start from about 60% of
the period outside the engine and are derived port by port from the top floorplan's
distances between the engine pins and the top's registers. Paths through the SRAMs rest on
typical-only views and are estimates.

lnk_ready and ring_out pass through a reset gate after their flop (see the specification,
Engine). hi3's ring_out drives the top's ring_out pin with no register in the top, so its
budget covers the wire from hi3 to the west edge.

The budgets, from the engine's functional constraints:

==============================================  ===========  ===========
ports                                           outside      inside
==============================================  ===========  ===========
sym_*, lnk_*, smp_*, tail_*, main scan chains   444 ps       296 ps
ring_in, ring_out, ring scan chain              3 ns         2 ns
every port in shift mode                        6 ns         4 ns
rst_n (asynchronous, max delay)                 540.7 ps     200 ps
ring_rst_n (asynchronous, max delay)            2.3 ns       200 ps
==============================================  ===========  ===========

The 444 ps come from the longest main-clock wires at the top, about 170 um on M6 and M7
from the splitter in the north strip to a south-row engine's north pins and from a north-row
engine's south pins to the south strip: 80 ps of clock to output, 95 ps of wire with two
repeaters, 60 ps of port-flop skew and 45 ps of setup and uncertainty, with about 160 ps
left for detours and repair. The reset wires to the far column are about 590 um, so the
main reset's period is split 540.7 ps to the top and 200 ps to the engine, whose own reset
paths measure about 130 ps. ring_rst_n belongs to the ring domain and is held to the ring
ports' 2.5 ns, but to one main period at the top's own two copies, which the crossings'
guard needs to see a pulse less than a main period apart (see the specification). Its copies
in the main domain pass synchronizers of their own, and the order in which they release
across the engines does not matter.


Hand-off views
==============

``make handoff`` collects the design after the late change in ``build/handoff/`` under
plain names, with a ``MANIFEST`` of SHA-256 sums that ``sha256sum -c MANIFEST`` checks. The
engine's files are the patched engine's. The block's layout is the signed-off top streamed
with the patched engine's layout, and its netlist and SPEF are the signed-off top's own,
because the change keeps the engine's outline and pins and the engine is a macro at the top.

==================================  ==========================================================
file                                use
==================================  ==========================================================
dmt_tx.gds                          the block's layout, engines included and SRAMs as black
                                    boxes, for the chip's assembly
dmt_engine.gds                      the engine's own layout, for checks of the engine alone
dmt_engine.lef                      the engine's abstract, for placing and routing the top
dmt_engine_{slow,typical,fast}.lib  the engine's timing at SS, TT and FF, for timing the top
                                    with the engine as a macro
dmt_tx.v, dmt_engine.v              the routed netlists, for gate simulation, equivalence and
                                    flat timing
dmt_tx.spef, dmt_engine.spef        the routed layouts' parasitics, extracted as the sign-off
                                    extracts them
dmt_tx.{func,shift}.{slow,typical,  the block's constraints in functional and shift mode at
fast}.sdc                           SS, TT and FF, as plain SDC for the routed block
dmt_engine.{func,shift}.{slow,      the engine's constraints, with the port budgets above, at
typical,fast}.sdc                   SS, TT and FF, as plain SDC for the routed engine
integration.rst                     these notes
==================================  ==========================================================

The PDK has a single set of RC rules, so each level has one SPEF file, which serves the slow
and the fast corner alike.

The SDC files are generated from the committed constraints on the routed layouts, and hold
plain SDC commands with every port, pin and cell named, so any timer that reads SDC can read
them. They source no script and call no procedure. The committed constraints count every
port delay from the register nearest the mean clock arrival of the layout being timed,
through a procedure of the sign-off's own. In the hand-off files each port delay names its
clock and that register's clock pin as its ``-reference_pin``, so the budget counts from
the clock's arrival at that register. At each corner the register nearest the mean stands
for the mean, and that register differs from corner to corner, so each level and mode has a
file for each corner, to be read with the Liberty of the same corner. Each file's header
gives its register's early and late arrival and the mean at its corner, with the layout and
the committed SDC that the file was generated from. The clocks are propagated, and times
are in ps and capacitances in fF, as in the kit's Liberty. The reason for each exception is
given in the committed SDC, whose comments the generated files leave out.

Before the files are handed over, each is read into OpenSTA with the netlist, Liberty and
SPEF of this folder, in a session that has none of the sign-off's procedures, and every path
that the sign-off reports from or to a port on the same layout must come within 1 ps of the
same path in that session at SS and FF, and every port delay must have the clock and value
and reference register that the sign-off read (run ``handoff-sdc``). The TT files are
generated the same way but not compared, since the sign-off times SS and FF only.

In shift mode OpenSTA takes the kit's clock gates to stop the clock. Their CLK to GCLK arc
carries a when condition on SE, and with scan_en held at 1 by case analysis the timer
disables the arc, which leaves every gated register unclocked (10,459 of the engine's 17,684
clock sinks). The generator and the check therefore read the kit's sequential Liberty with
that condition taken off the ten clock gates of each file (``flow/clock_gate_liberty.py``),
which is also the only way in which the sign-off's timing copies of those files differ from
the kit's. A team that times the shift mode in OpenSTA needs the same copy.

The bit stream pins are on the north edge, the DAC lanes on the south edge, and the clocks,
resets, ring, scan and test_mode pins on the west edge. The block's port delays count from
its mean clock arrival, so the neighbours' flops are assumed to be clocked at that insertion
delay. In the flat timing of run ``ring-reset``, clk reached the block's registers at most
573.1 ps after the pin with a skew of 63.0 ps at SS, and inside the engines at most 257.9 ps
with a skew of 28.3 ps. The same run's clock report gives the mean as 536.1 ps at SS and
350.7 ps at FF. With the patched engine the block's figures are the same but the mean, 536.3
and 350.8 ps, and inside the engines at most 258.4 ps with a skew of 28.9 ps. In shift mode
the largest skew between an engine's clk and ring_clk pins was 59.6 ps at SS (lo0) and 39.2
ps at FF (hi2) in the same run, against the 80 ps given in Clocks and resets.
