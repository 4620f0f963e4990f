=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and saw
only the statement of work and the plan. They worked concrete cases through it by reading
and arithmetic (ordinary operation, limits, errors and mode changes, and the budgets) and
reported only faults they could show. Every finding was checked against the plan and the
plan was fixed. The specification holds the result.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Each engine decided underrun alone and kept its late symbol. With two cycles of link
       latency at start-up, lo0 sent its first symbol while hi0 sent zero, and from then on
       dac_a paired low s+4 with high s. One 8-cycle gap in bs_valid at 1016 bits cascaded
       into about eight zero symbols with slots out of order.
     - serious
     - The scheduler decides underrun for a whole slot and starts only when the symbols are
       there. Changed again by the second review's case 1.
     - top run maxload_gaps
   * - 2
     - run cleared during slot 1 and set again restarted at slot 0, so slots 0 to 3 played
       s+3, s+4, s+1, s+2 from then on, and slot 3's stale tail was added to the first
       symbol.
     - serious
     - Stop after slot 3's symbol, restart at slot 0, tails zero while stopped.
     - top run stop_restart
   * - 3
     - Toggle crossings were reset on one side only. ring_rst_n after an odd number of
       applies looked like a new apply and loaded cleared shadows, and a table toggle
       repeated its last command. rst_n alone did the same the other way.
     - serious
     - Either reset clears both ends of every pair through a synchronized copy, and the ring
       reports busy while the main domain is in reset.
     - top runs reset_main and reset_ring, engine runs reset_main and reset_ring
   * - 4
     - Words per symbol changed from 3 to 4 in traffic landed after two of a symbol's words,
       and every later word went one position late until rst_n.
     - serious
     - Words per symbol and loading change only while stopped and drained, and the top
       refuses a words-per-symbol write while running.
     - top run wps_refused
   * - 5
     - The engine's IR check fed its M5 pins along their whole length, while the block feeds
       them only where the top's M6 straps cross. An SRAM with no crossing over it dropped
       about 4.3%, unseen at both levels.
     - serious
     - The engine's check is fed only at the M6 crossings, on a pitch common to both rows,
       with every SRAM under a crossing.
     - engine and top sign-off ir
   * - 6
     - A power density of 1.4 to 2 W/mm2 gave 1.6 to 3.4% of drop in the top with one feed
       point per bump at a 50 um pitch, above the top's planned share of 1.3%.
     - serious
     - The limit is split 0.5% engine and 1.5% top, and the M9 straps are fed where the
       chip's grid crosses them, at most 40 um apart (integration notes).
     - engine and top sign-off ir
   * - 7
     - The engine estimate of 38,000 cells left 17,000 for all but the filter, while the
       transform, pairing, pre-emphasis, control and SRAM hold buffers need about 30,000,
       and timing-driven mapping at this clock adds 20 to 60%.
     - serious
     - The first synthesis is counted by unit, TAPS is set to come nearest the planned
       total, and the planned size is corrected if it is still off.
     - first synthesis cell report by unit (runs/)
   * - 8
     - At 1016 bits the link had only 4 to 6 cycles of slack, so any gap in bs_valid over
       about 6 cycles underran a hi engine.
     - moderate
     - The symbol store runs as four 16-word slots, so the link can run a whole symbol
       ahead.
     - top run maxload_gaps, engine run maxload
   * - 9
     - Pairing k with 128 - k ahead of a transform whose lanes give eight consecutive samples
       held about 112 points, not the 64 planned, or else needed an output transpose of
       about 64 more.
     - moderate
     - Budget a whole symbol of points for the pairing and no output transpose (doubled
       by later change 1).
     - first synthesis cell report by unit (runs/)
   * - 10
     - lo k and hi k are four ring nodes apart and loaded coefficients at their own
       sym_start, so a slot's pair often switched a round apart and the crossover combined
       mismatched filters.
     - moderate
     - The scheduler raises sym_apply to all eight engines in one round from slot 0.
     - top run coef_change, engine run apply
   * - 11
     - The clip count crossed to the ring bit by bit, so 0111 to 1000 could read as 1111 or
       0000.
     - moderate
     - Multi-bit values cross as qualified data with a request and acknowledge pair.
     - sign-off crossings at the top (due in the first full pass)
   * - 12
     - A gated flop with a synchronous reset is not reset while its clock is off, so a stale
       tail survived rst_n and flops stayed unknown after power-up.
     - moderate
     - The clock gate wrapper ORs the synchronized reset into the enable.
     - four-state simulation after reset (due in the first full pass), top run reset_main
   * - 13
     - 300 ps to the engine pins, a 300 ps engine mean and half the 60 ps skew gave 630 ps
       against the 650 ps cap, and 661 ps with the 5% late derate.
     - moderate
     - At most 270 ps to the engine pins and a mean of at most 290 ps inside.
     - the project's clock insertion and skew script (due in the first full pass)
   * - 14
     - The SRAMs have typical views only and the kit's cells are 1.4 to 1.5 times slower at
       SS, so an SRAM read into logic could pass sign-off and be about 80 ps short in
       silicon.
     - moderate
     - SRAM read data goes straight into a flop, and SRAM paths keep 80 ps of slack.
     - timing report of SRAM paths at each level (due in the first full pass)
   * - 15
     - The strips were not sized. The splitter's 8,192 flops need about 15 um of north
       strip, lo3 and hi3 had no room east of them for ring_out and scan_out, and with
       bs_data not registered at its pins every buffer flop was a port register.
     - moderate
     - bs_* registered beside the pins, strips sized from the top's cells, channels at most
       12 um.
     - the project's floorplan check in CI
   * - 16
     - A subband at 0 words per symbol never sends lnk_last, so its engines flagged
       underrun every slot.
     - minor
     - No sym_start to a subband at 0 words, and it contributes zero.
     - top run zero_subband
   * - 17
     - raw_gbps over a 1,000-cycle window read 224.8 at typical loading, below the goal with
       nothing wrong.
     - minor
     - Measure over whole 36-cycle rounds in steady state.
     - top run workload
   * - 18
     - A stopped scheduler has no symbol boundary, so the first apply could never land.
     - minor
     - A stopped lane still applies. Changed by the second review's case 5 to an apply
       round carried by zero frames.
     - top run config_stopped
   * - 19
     - bs_ready from a synchronous-reset flop was still high at the edge where rst_n
       asserted, so one word entered a splitter being reset.
     - minor
     - bs_ready and lnk_ready are gated by the reset synchronizer's asynchronous assertion.
     - top run reset_bs_valid
   * - 20
     - tail_data valid from beat 5 reached the DAC pins 8 cycles later, over the 7-cycle
       bound.
     - minor
     - tail_data changes at beat 8 and holds 36 cycles.
     - the project's latency check (due in the first full pass)

The review also confirmed the SRAM port use over two consecutive symbols at 750 and 1016
bits, the splitter's rate at maximum loading, slot 3's tail reaching slot 0 in time, the pin
counts on every edge, routing over the engines on M7 and the slot-interleaved DAC word,
which the equal latency bound forces.

Second review
=============

The fixed plan was reviewed again in the same way, and six more cases were found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - decision
     - covered by
   * - 1
     - After an underrun the late symbol was discarded, and each discard left the next
       symbol just as late, so a lane could keep discarding and never recover.
     - serious
     - A zero round of four zero symbols that consumes and discards nothing, then the same
       slot resumes. The schedule starts only when all four slots hold a pair.
     - top run maxload_gaps
   * - 2
     - rst_n alone in mid-symbol left the splitter out of step with the encoder, which goes
       on from where it was, and nothing flagged it.
     - serious
     - New input bs_sof marks each pair's first word. After reset the splitter drops words
       until bs_sof, and a misplaced bs_sof sets a sticky framing flag.
     - top run reset_main
   * - 3
     - A ring reset or ring write during an apply round changed the shadows, so engines
       loaded different coefficients.
     - serious
     - A staged copy in each engine's main domain, updated by handshake after every
       coefficient write and untouched by ring_rst_n. Apply moves it to the applied copy.
       The top node waits 16 ring cycles, reports apply busy, and refuses every write that
       it passes on, but for a span that starts at itself, and a further apply while busy.
     - top runs reset_ring and coef_change
   * - 4
     - A short pulse of either reset let an old ring request execute again, because the
       ring end of a pair is cleared only at a later ring edge.
     - serious
     - Both ends of every pair are cleared by either reset, and main-domain receivers of
       ring toggles are enabled only once the ring end's clear, synchronized by flops that
       either reset clears, shows the ring end cleared.
     - top runs reset_main and reset_ring, engine runs reset_main and reset_ring
   * - 5
     - sym_apply changed the filter's coefficients in the middle of an earlier symbol still
       in the pipeline.
     - moderate
     - The apply travels with its frame and loads the coefficients when that frame's first
       prefix beat enters the filter. A stopped lane still gets the apply round, carried by
       zero frames. Later change 3 takes the copy at the frame's start.
     - engine run apply, top run coef_change
   * - 6
     - ring_rst_n cleared run, stopping a lane that should keep running, and could set words
       per symbol to zero.
     - serious
     - run and words per symbol live in the main domain, change only by explicit commands,
       are untouched by ring_rst_n and apply, and reads return the main copies.
     - top run reset_ring

Later changes
=============

Changes made after the reviews, while the design was built, are kept here with the case
that made each necessary.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A single pairing buffer is overwritten before it is read. The mapper writes points
       in natural order and the transform reads them during the next frame, while the next
       symbol is written. Point 1, paired with point 127, is read in cycle 31 of that read
       window but overwritten in cycle 0 of the next symbol's writes, so every symbol is
       corrupted.
     - serious
     - A double buffer of two symbols of points, 2 x 128 x 24 = 6,144 flops, instead of the
       plan's one symbol of about 3,000.
     - engine runs typical and maxload, first synthesis cell report by unit (runs/)
   * - 2
     - The first transform, synthesized alone with the project's synthesis script, came to
       82,768 cells, most of them in fifteen general twiddle multipliers with 16-bit
       constants (16 x 16 products). The transform alone was more than twice the engine
       estimate of 38,000 cells.
     - serious
     - Transform revision 2. Twiddles use Q1.10 constants (12 bits) everywhere, and each
       lane is a radix-2^2 pipeline. The twiddles of stages 0 and 1, and of stages 2 and 3,
       merge into one general multiplier and one octant multiplier per lane, and the factors
       j between them are exact. Eleven general multipliers remain, with 16 x 12 products
       (13 x 12 in the pairing), and the transform alone came to 54,198 cells at the same
       constraints. The specification's Transform section gives the arithmetic.
     - model checks against a floating-point transform (4.2 LSB seen, bound 18.8) and of
       the lane structure and node widths, engine runs typical and maxload
   * - 3
     - The filter loaded the staged coefficient copy when the apply frame's first prefix
       beat reached it, about 135 cycles after the frame started. Apply busy clears soon
       after the round's last pulse, so a host that wrote new COEF values right after it
       could change an engine's staged copy before that engine's apply frame reached the
       filter, and the frame used a mixture of the applied set and the next one.
     - moderate
     - The engine copies the staged set in the first cycle of the apply frame and carries
       the copy with the frame to the filter.
     - engine run apply (COEF writes right after each apply), top run coef_change

Review of the top grid
======================

The top's grid was replaced to meet its IR share and the kit's DRC deck (see the
specification's Top grid section). Before it was built, a reviewer with no part in it checked
the new grid by reading the requirements, the specification, the grid script and the feed
points, and by working cases with the kit's IR solver on the grid alone. The grid reviewed
had M9 at 10.8 um a net and fed the check at close VDD and VSS rows on the engines' middle
rows. The fixes below were made before the grid was routed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The check was fed in rows with VDD and VSS only 2.64 um apart, each ideal along the
       whole die. No chip grid can give that: on Pad, with its 2.0 um spacing, such a row is
       at most 0.64 um wide and can't carry a row of engines' 336 mA. With feeds a chip can
       give, the same grid read 1.74% (16 um pads 50 um apart a rail), over the top's 1.5%,
       and 2.18% at an SRAM with the engine's 3.1 mV added.
     - serious
     - VDD and VSS feed rows alternate 16.2 um apart, 32.4 um a net, each engine's middle
       row halfway between two. M9 and M7 made twice as dense to carry the current from
       the middle rows to the feed rows. The grid alone then read 0.80% and 0.81%.
     - top sign-off ir, sram_ir (runs/top-grid.rst)
   * - 2
     - The M7 and M8 straps extended to the die's edge, so their ends became supply pins on
       every edge, 2.7 um apart on M7 along the south edge where the DAC interface abuts.
     - minor
     - M7 and M8 stop at the core's edge. Only the M9 straps reach the die's edge.
     - top sign-off routing and lvs
   * - 3
     - The specification's track counts and hand drops were off: the M7 straps with their
       wide-metal spacing block 630, not 540, of the 2,356 tracks over an engine; an SRAM
       column's V6 arrays carry 4.5 mA, not 3 mA; the narrow pins drop 1.3 mV, not 0.8.
     - minor
     - Figures corrected for the grid as built.
     - specification, Top grid
   * - 4
     - The documents described the check's current path as if it were the chip's: the check
       draws each engine's current from the middle row of its pins, while silicon draws it
       at every M6 crossing. The channel straps that pdngen adds beside the engines were not
       listed.
     - minor
     - The specification says what the check models and what the engine's own check covers,
       and names the channel straps.
     - specification, Top grid

Review of the top's clock gates and chains
==========================================

The top's clock gates were moved to their banks and its chains stitched by gated branch (see
the specification's Clocking and Scan sections) in a first build before a reviewer with no
part in it checked the structure, by reading the scripts and the specification and by timing
the routed top in sessions of its own. So this review came after the change was built, not
before. Its findings and what was done:

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The bit stream's port paths carried 2,075 hold buffers on the 256 word_data D pins,
       about eight a bit, put in at the tree (shift mode at FF, where the D pin's hold
       counts with scan_en high) and at global route (a capture clock estimated 90 ps late).
       After routing, hold at FF had +54 to +75 ps to spare while 252 pins missed setup at
       SS (WNS -32.8 ps). The gate move and the balance step did not cause it.
     - serious
     - The timing ECO after routing takes hold cells off any path that misses setup, one
       at a time, while its hold keeps the margin and one cell's delay at every corner.
     - top timing ECO stage; top sign-off slack; flat timing
   * - 2
     - The hold-buffer run record gave +39.3 ps of setup at finish, from a build before the
       new grid; the build reviewed read -35.5 ps.
     - moderate
     - The record says which build it describes; the figures of the build that was signed
       off are in the sign-off record.
     - runs, sign-off record
   * - 3
     - The scan stitcher's guard against ending a chain on a synchronizer's first stage
       never fires: it needs D driven straight from a register of the other clock, and the
       synchronizers' synchronous reset puts a gate in front of every first stage. No chain
       ends on one in this build, and chain 22 feeds u_status_sync's stage 0 output into
       the next flop's SI, which loads a node that may be metastable.
     - minor
     - Each bit of a two-flop synchronizer is stitched as one unit, its stages in order,
       found by the wrapper's instance (``u_*_sync``, register ``stage``). A guard stops the
       placement stage on any other order; a trial that swapped two stages of chain 22
       failed it. The release's chains had the fault on 5 of the top's 8 synchronizer bits
       (chains 19 and 22 among them) and on all 9 of the engine's, so both levels were
       rebuilt, and none has it now.
     - stitcher's guard; the chain trace of the scan shift check, which fails on the
       release's netlists (run ``scan-stitch``)
   * - 4
     - The chain's snake direction follows the stripe number, so where empty stripes are
       skipped two stripes run the same way and the chain jumps back: 33 such returns,
       7.0 mm of the 46.0 mm of flop-to-flop distance.
     - minor
     - The direction turns at every stripe that holds flops. On the release's placement the
       top's chains then have no returns and 45.3 mm of flop-to-flop wire, against 8
       returns of 1.47 mm in 46.1 mm by the stitcher's own count (a step into a stripe that
       runs the same way). The review's 33 returns and 7.0 mm were not reproduced by that
       count.
     - stitcher's log of chain wire and returns (run ``scan-stitch``)
