=========
Interface
=========

Both levels have a main domain on clk and a ring domain on ring_clk, and every port below
belongs to one of them. Inputs are sampled and outputs launched at the rising edge of their
clock, and a cycle is numbered by the rising edge at which the receiving side samples the
port. The arithmetic, the schedule and the ring framing that these ports and registers
follow are in the specification. A transfer on a valid and ready pair happens at an edge
where both are high, and the sender holds its data while ready is low.


Engine ports
============

=============  ===  ==============  =====  ========  ==============================================
port           dir  bits            edge   clock     meaning
=============  ===  ==============  =====  ========  ==============================================
clk            in   1               west             main clock
rst_n          in   1               west             main reset, active low
ring_clk       in   1               west             ring clock
ring_rst_n     in   1               west             ring reset, active low
ring_in        in   9               west   ring_clk  ring bytes, bit 8 marks byte 0 of a frame
ring_out       out  9               east   ring_clk  ring bytes, one ring_clk cycle after ring_in
test_mode      in   1               west   static    1 in shift mode, bypasses reset synchronizers
scan_en        in   1               west   static    scan shift and clock-gate test enable
scan_in        in   9               west   scan_clk  bits 7:0 main chains, bit 8 the ring chain
scan_out       out  9               east   scan_clk  0 in the RTL, stitched in layout
sym_start      in   1               north  clk       start a symbol frame
sym_skip       in   1               north  clk       with sym_start, send a zero symbol
sym_apply      in   1               north  clk       the frame carries an apply
lnk_data       in   32              north  clk       link beat
lnk_valid      in   1               north  clk       beat valid
lnk_last       in   1               north  clk       last beat of a symbol
lnk_ready      out  1               north  clk       beat can be taken
smp_data       out  80              south  clk       eight samples, sample i in bits 10i+9:10i
smp_sof        out  1               south  clk       beat 0 of a symbol, real or zero
tail_data      out  10 x (TAPS-1)   south  clk       tail sample j in bits 10j+9:10j
=============  ===  ==============  =====  ========  ==============================================

Link
----

* A symbol is 1 to 32 beats, its last beat with lnk_last. Beats past the 32nd are not
  stored, and their count (up to 63) still goes to the mismatch check.
* lnk_ready is low while the slot that the next beat goes to holds a symbol not completely
  read, while rst_n is asserted, and in the first two cycles after it rises. It falls at
  once when rst_n asserts, so no beat is taken at that edge.

Start, skip and apply
---------------------

* sym_start, sym_skip and sym_apply are one-cycle pulses. sym_skip counts only with
  sym_start, and sym_apply goes alone or with sym_start.
* A symbol whose last beat was taken in cycle t0 may be started in any cycle t >= t0 + 1.
  The sender raises sym_start without sym_skip only when the engine holds a complete symbol
  not yet started.
* The first sym_start or sym_apply after reset starts the frames. Every later one comes a
  multiple of 36 cycles after it, and the RTL asserts this. Before it the engine outputs
  zeros.
* None of the three is raised while rst_n is asserted or in the two cycles after it rises.

Outputs
-------

* With sym_start in cycle t (sampled high by the engine at edge t), smp_sof and beat 0 come
  in cycle t + L (sampled by the receiver at edge t + L, launched at edge t + L - 1), with
  L = 139. Beats 1 to 35 follow in consecutive cycles. Beat b carries samples 8b to 8b+7
  of the 288-sample output, prefix included. smp_data is 0 in every other cycle.
* L is the same for every frame, real or zero. It is made up of 14 cycles from the port to
  the transform's first point, 118 through the transform to its done pulse and 7 from there
  to the output port, port registers included.
* tail_data changes with beat 8 of every frame, in cycle t + L + 8, to that frame's
  quantized tail (0 for a zero frame), and then holds for 36 cycles.
* smp_data, smp_sof and tail_data are 0 from the first edge after rst_n asserts.


Top ports
=========

==========  ===  ====  =====  ========  =======================================================
port        dir  bits  edge   clock     meaning
==========  ===  ====  =====  ========  =======================================================
clk         in   1     west             main clock
rst_n       in   1     west             main reset, active low
ring_clk    in   1     west             ring clock
ring_rst_n  in   1     west             ring reset, active low
scan_clk    in   1     west             shift clock
ring_in     in   9     west   ring_clk  ring bytes
ring_out    out  9     west   ring_clk  ring bytes, nine ring_clk cycles after ring_in,
                                        straight from hi3's ring_out
test_mode   in   1     west   static    1 in shift mode, selects scan_clk on both trees
scan_en     in   1     west   static    scan shift and clock-gate test enable
scan_in     in   23    west   scan_clk  bits 8:0 the north row's chains, 17:9 the south
                                        row's (bits 8 and 17 the ring chains), 21:18 the
                                        top's main chains, 22 the top's ring chain
scan_out    out  23    west   scan_clk  as scan_in, 0 in the RTL
bs_data     in   256   north  clk       bit stream word
bs_valid    in   1     north  clk       word valid
bs_sof      in   1     north  clk       first word of a symbol pair
bs_ready    out  1     north  clk       word can be taken
dac_a       out  256   south  clk       lane a, lo + hi
dac_b       out  256   south  clk       lane b, lo - hi
dac_sof     out  4     south  clk       bit k marks beat 0 of a symbol in slot k
dac_valid   out  1     south  clk       a slot carries a symbol's beat
==========  ===  ====  =====  ========  =======================================================

Bit stream
----------

* A word is taken when bs_valid and bs_ready are high at an edge. Word order, bs_sof and the
  framing flag are as the specification's Splitter section gives them.
* bs_ready is low while rst_n is asserted, falling at once when it asserts, while both
  subbands are at 0 words per symbol, while a WPS write is being taken in (see Commands at
  the top), and when the next word's engine buffer is full. It can also be low for a cycle
  while a buffer is nearly full.
* Both words-per-symbol values are 0 after rst_n, so bs_ready stays low after a reset until
  the host has written WPS.

DAC lanes
---------

* ``dac_a[64k+8i+7 : 64k+8i]`` is sample i of slot k's current beat, 8 bits two's
  complement, and dac_b is laid out the same way.
* dac_sof[k] is high with beat 0 of every symbol in slot k, real or zero. dac_valid is high
  while any slot is between its beat 0 and its beat 35.
* dac_sof[k] can be high only in cycles 36n + 9k + 2 after the first clk edge after rst_n
  rises, cycles numbered by the DAC interface's sampling edge (one cycle later when the
  reset synchronizer resolves late).
* Beats come out exactly four cycles after the engine's smp_data port carries them. In every
  other cycle a slot's samples are 0, and the lanes are 0 while rst_n is asserted.


Engine registers
================

Registers are 16 bits, unused bits read 0, addresses not listed read 0 and writes to them
are ignored. The access column gives ring reads (r) and writes (w). ring_rst_n resets the
ring-domain registers to the values shown, and rst_n clears the main-domain flags.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00-0x05
     - COEF0-COEF5
     - rw
     - COEF0 1024, others 0
     - bits 11:0 the shadow of h[i], signed. For i >= TAPS reads are 0 and writes are ignored
   * - 0x10
     - TAB_ADDR
     - rw
     - 0
     - bits 6:0 subcarrier k
   * - 0x11
     - TAB_DATA0
     - rw
     - 0
     - bits 3:0 loading, bits 12:4 pe_re. Reads return the value written or the last read result
   * - 0x12
     - TAB_DATA1
     - rw
     - 0
     - bits 8:0 pe_im, bit 15 parity. Bit 15 is set only by a read result, and a write clears it
   * - 0x13
     - TAB_CMD
     - w
     - 
     - 1 writes entry TAB_ADDR from TAB_DATA0 and TAB_DATA1, 2 reads entry TAB_ADDR into them, other values are ignored
   * - 0x13
     - TAB_CMD
     - r
     - 0
     - bit 0 busy, bit 1 refused
   * - 0x20
     - STATUS
     - r, w1c
     - 0 (rst_n)
     - bit 0 table parity error, bit 1 loading mismatch
   * - 0x21
     - INFO
     - r
     - constant
     - bits 3:0 TAPS

* A COEF write updates the shadow, and the main domain then copies all shadows into its
  staged copy. The filter uses the staged copy from the next apply on.
* A table command (TAB_CMD written with 1 or 2) is accepted while busy is low. The node
  then copies TAB_ADDR, TAB_DATA0 and TAB_DATA1 for it, with a loading above 8 taken as 8
  (TAB_DATA0 itself keeps the value written). A write stores that entry with a parity bit
  computed from it. A read returns the stored entry into TAB_DATA0 and TAB_DATA1 with its
  parity bit in bit 15 and does not check it.
* TAB_CMD busy is high from an accepted command until the main domain acknowledges it, and
  while the main domain is in reset (see Resets). refused is written at every command, set
  if busy was high and cleared otherwise, so it shows whether the last command was taken.
* A command runs in three consecutive cycles that the datapath leaves free (see the
  specification, Tables). In a running lane it completes within one frame of reaching the
  main domain, and while stopped at once. TAB_CMD busy reads clear within ten ring cycles
  of the ring_clk edge at which the command's byte 3 passes the engine's node.
* STATUS flags are sticky in the main domain and read through synchronizers. Writing 1 to a
  bit sends a clear for that flag.


Top registers
=============

The top's node is at position 0. The same rules for widths and unlisted addresses apply.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 10 62

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CONTROL
     - w
     - 
     - 1 start, 2 stop, 3 apply, 4 clear the clip count, other values are ignored
   * - 0x00
     - CONTROL
     - r
     - 0
     - bit 0 running, bit 1 apply busy, bit 2 command busy, bit 3 refused
   * - 0x01
     - WPS
     - rw
     - 0 (rst_n)
     - bits 2:0 the low subband's words per symbol, bits 6:4 the high subband's, values above 4 taken as 4. Reads return the node's copy of the values in use
   * - 0x02
     - STATUS
     - r, w1c
     - 0
     - bit 0 underrun and bit 1 framing (main domain, cleared by rst_n), bit 2 write refused during an apply (ring domain, cleared by ring_rst_n)
   * - 0x03
     - CLIPS
     - r, w
     - 0 (ring_rst_n)
     - read: the clip count's last snapshot. Writing any value takes a new snapshot (see Commands at the top for the samples it holds). rst_n clears the count but not the last snapshot
   * - 0x04
     - INFO
     - r
     - constant
     - bits 3:0 TAPS, bits 7:4 the number of engines (8)

* Commands cross to the main domain one at a time, on one request and acknowledge pair.
  They are start, stop, clear clip count, a WPS write, a STATUS write with bit 0 or 1 set,
  and a CLIPS write. command busy is high from an accepted command until the main domain's
  acknowledge has come back, and while the main domain is in reset. The acknowledge comes
  once the command has taken effect, for a WPS write once the splitter uses the new values.
* A command reaches the main domain through a two-flop synchronizer and acts at the fourth
  clk edge after the ring_clk edge at which its frame's byte 3 passes the top node (the
  fifth when the synchronizer resolves late), and the scheduler sees a start or a stop one
  edge later. command busy reads clear within six ring cycles of that ring_clk edge, for a
  WPS write too.
* A command written while command busy is high, which includes the main domain being in
  reset, is refused. It has no effect and sets refused. An apply written while the main
  domain is in reset is refused the same way. A WPS write that reaches the main domain while
  the scheduler is running has no effect and sets refused when its acknowledge returns.
  refused stays set until the next accepted command or apply.
* WPS reads the node's copy of the main values, which the node updates with every
  acknowledge. rst_n clears the copy with the main values. ring_rst_n keeps it, and after
  ring_rst_n the node reads the main values back once on the command pair, with command busy
  high, before it takes a command. Until that has landed, WPS reads the copy as it was
  before the reset.
* running is high from the start command's arrival in the main domain until the scheduler
  has stopped after a stop.
* apply busy is high from an accepted apply until the scheduler has run the apply round
  (see the specification, Configuration ring). Applies do not wait for command busy.
* STATUS bit 2 is set when the node refuses a frame, or a further apply, while apply busy.
  Writing 1 to it clears it at once, also when the clear of bit 0 or 1 in the same write is
  refused. Clears of bits 0 and 1 are commands.


Where requests meet
===================

Tables
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Ring table write against the datapath's read of the same word
     - The read and write of the merged word fall in one window that no datapath read
       enters. Each symbol is mapped with either the old or the new entry, never a mixture
       of two entries, and every symbol whose table reads begin after busy has cleared uses
       the new one. The order against a read in the frame during which the command runs is
       free.
   * - Several entries written while running
     - They take effect one by one, so symbols in between use a mixture of old and new
       entries. Loading may change only while stopped and drained, because the bit count
       changes with it. Pre-emphasis may change while running.
   * - Table access while stopped
     - Every frame is a zero frame, so the command runs at once.
   * - Table command while one is busy
     - Refused. TAB_CMD bit 1 is set and nothing else changes.
   * - Write to TAB_ADDR, TAB_DATA0 or TAB_DATA1 while busy
     - The register is written (a TAB_DATA1 write also clears bit 15). The command in
       flight uses the values copied when it was accepted. A table read's result overwrites
       TAB_DATA0, TAB_DATA1 and bit 15 when it completes, so a write to them during a read
       is lost, and the result wins over a write in the same ring cycle.
   * - Table command while the engine's main domain is in reset
     - busy reads 1 and the command is refused.

Coefficients and apply
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - COEF write
     - The shadow holds the value when the frame emerges at ring_out, and the staged copy
       after one round trip of the crossing, a few ring cycles. A write that meets a copy
       still in flight sends one more copy after the acknowledge, so the staged copy always
       ends equal to the shadows. The output does not change until an apply.
   * - Apply while running
     - sym_apply goes with the sym_start pulses of slots 0 to 3 of the next round. Each
       engine takes its staged copy at the start of that frame. Those four symbols of each
       subband and all later ones, with their tails, use the copy taken. Earlier symbols
       keep the old coefficients.
   * - Apply while stopped
     - sym_apply goes alone and zero frames carry it. The first symbol after the next start
       uses the copy that those frames took.
   * - Apply round meeting a zero round
     - The zero frames carry the apply, and the switch point is the same.
   * - A write that the top node passes on while apply busy, a COEF write among them
       (opcode 1, 3 or 5 with hop above 0, or opcode 4)
     - Refused. The frame leaves the top node with opcode 14 and executes nowhere, and STATUS
       bit 2 is set.
   * - A span that starts at the top node (opcode 3 or 5 at hop 0) while apply busy
     - It executes there and in every node of its span and is never refused, so a host
       starts spans at node 1 or later.
   * - A further apply while apply busy
     - No effect, and STATUS bit 2 is set.
   * - Apply while the top's main domain is in reset
     - Refused, and CONTROL bit 3 is set.
   * - rst_n while apply busy
     - The request is cleared at both ends, apply busy clears and no apply round runs. The
       staged and applied copies are back at the pass-through anyway.
   * - ring_rst_n while apply busy
     - apply busy clears. If the scheduler had begun the round it completes with the staged
       copy, and otherwise no round runs. Which of the two happens is free.
   * - COEF write while that engine's main domain is in reset
     - Only the shadow changes. The staged copy takes all shadows at the next COEF write
       after the reset.
   * - COEF write after ring_rst_n alone
     - The other shadows are back at the pass-through and are copied with it, so the host
       writes every COEF again before the next apply.
   * - COEF write that reaches an engine after its apply frame has started and before that
       frame reaches the filter (a write right after apply busy clears)
     - The apply frame keeps the copy it took at its start. The new value waits in the
       staged copy for the next apply.
   * - Staged copy updated in the first cycle of an apply frame (engine level)
     - The frame takes the staged copy as it was before the update, whole.

Commands at the top
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - WPS write while running (CONTROL bit 0 high, which includes a stop not yet
       completed)
     - Refused. Both values are unchanged and CONTROL bit 3 is set.
   * - WPS write while stopped
     - Accepted, in these steps:

       #. bs_ready falls, and words already taken land as before.
       #. The splitter takes both values, each above 4 taken as 4. The next word goes to the
          first word of the pair of the slot it had reached, which is the lo engine's first
          word, or the hi engine's when the new low value is 0. The splitter keeps its place
          in the stream and does not wait for bs_sof.
       #. The acknowledge follows, command busy clears and bs_ready rises again (unless both
          values are 0).

       Words already in the engine buffers, links and symbol stores stay, and the
       scheduler's enabled subbands follow the new values from then on. The host changes
       WPS only while the lane is stopped and drained. With symbols still stored, the
       outcome of a change is free. They may never play, and a start can then wait until a
       stop or rst_n.
   * - Command while command busy or while the top's main domain is in reset
     - Refused, CONTROL bit 3 is set. An apply is not a command and is refused only while
       apply busy or in reset.
   * - Start while running, stop while stopped
     - Accepted, with no effect.
   * - Start that reaches the main domain before the scheduler has stopped after a stop
     - The stop is cancelled and the schedule goes on without a gap.
   * - Stop during a zero round
     - The scheduler stops at the next count 0 as usual and keeps the zero slots still
       owed. After the next start they run first, from slot 0, and then the slot that ran
       short is checked again (see the specification, Underrun and the zero round).
   * - Clear of a STATUS flag in the cycle in which it is set again
     - The flag stays set.
   * - Clear or snapshot of the clip count while samples are clipped
     - A clear removes the samples clipped in DAC cycles up to the second clk edge after the
       ring_clk edge at which its frame's byte 3 passes the top node, and counts every later
       one. A snapshot holds exactly the samples clipped in DAC cycles up to the last clk
       edge before that ring_clk edge. Either moves one cycle later when the synchronizer
       resolves late.
   * - CLIPS read while a snapshot is in flight
     - Returns the previous snapshot.

Bit stream and schedule
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A slot lacks a complete symbol pair at its time
     - Zero round, as the specification gives it. The underrun flag is set and nothing is
       consumed or discarded.
   * - bs_sof on a word that is not a pair's first word
     - The framing flag is set, and the word is taken as the next word in order.
   * - A pair's first word without bs_sof
     - Taken normally, with no flag.
   * - One subband at 0 words per symbol
     - Its engines get no sym_start, it contributes 0 to both lanes, and its engines still
       get sym_apply.
   * - Both subbands at 0 words per symbol
     - bs_ready stays low.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - rst_n alone, in mid-traffic
     - As the specification's reset table gives it. bs_ready, lnk_ready and dac_valid fall,
       the lanes go to 0 and the ring keeps running.
   * - rst_n asserted with bs_valid high
     - No word is taken at the edge where the reset begins.
   * - Access in the first cycle after rst_n rises
     - bs_ready and lnk_ready are low, so nothing is taken. The top takes words again once
       WPS has been written, dropping them until the first bs_sof.
   * - Ring access while a main domain is in reset
     - Ring registers read and write as usual, and main-domain flags and running read 0.
       command busy and TAB_CMD busy read 1, and commands, applies and table commands are
       refused, for as long as the ring domain's copy of rst_n is asserted (two or three
       ring cycles past the rise of rst_n). A command accepted after that waits for the
       main domain's guard, three main cycles, and then runs.
   * - ring_rst_n alone, in mid-traffic
     - As the specification's reset table gives it. ring_out is idle (``9'h000``) during the
       reset and frames in flight are lost. The main domain, the lanes and the schedule run
       on unchanged.
   * - Ring frame in the first cycle after ring_rst_n rises
     - Each node still drops the bytes of the first two ring_clk edges after the rise. A
       frame cut this way executes nowhere, and its remaining bytes pass on unchanged. The
       host starts its first frame at least three cycles after the rise.
   * - Top command cut by ring_rst_n
     - The command is carried out or not, which is free, and its acknowledge may be lost.
       The read-back after the reset makes WPS show the values in use.
   * - Table command cut by either reset
     - The command is abandoned and busy clears. A write leaves the entry old or new, and a
       read leaves TAB_DATA0 and TAB_DATA1 unchanged (or reset, for ring_rst_n).
