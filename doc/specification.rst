=============
Specification
=============

oiapoque-dmt is the transmit synthesizer of one 200G IM/DD lane, in ASAP7. It takes the
encoder's 256-bit bit stream and drives two 32-sample, 8-bit DAC lanes. The lane's spectrum
is split at the analog multiplexer's crossover into a low and a high subband, and each
subband carries 127 subcarriers of a real 256-point DMT symbol with a 32-sample cyclic
prefix. Eight symbol engines, four for each subband, do the signal processing. The top
splits the bit stream among them, adds each symbol's filter tail onto the next symbol,
combines the subbands into the two DAC streams and clips.

The Python model in ``model/`` (package ``dmt_model``) is the reference for every bit
defined here. Ports and registers are listed in the interface document.


Levels and names
================

===========  ==========  ========================  ======
level        module      sign-off configuration    placed
===========  ==========  ========================  ======
engine       dmt_engine  signoff/dmt_engine.toml   8 times
top          dmt_tx      signoff/dmt_tx.toml       once
===========  ==========  ========================  ======

The engine instances are ``u_engine_lo0`` to ``u_engine_lo3`` in the low subband and
``u_engine_hi0`` to ``u_engine_hi3`` in the high one. Slot k is the pair lo k and hi k.
The stitching filter's tap count ``TAPS`` and the shared widths are in the package
``dmt_pkg``, and ``dmt_tx`` instantiates ``dmt_engine`` without overriding them.


Clocks, modes and resets
========================

==========  ========  ============  ==================================================
clock       period    modes         source
==========  ========  ============  ==================================================
clk         740.7 ps  func          port clk at both levels
ring_clk    5 ns      func          port ring_clk at both levels
scan_clk    10 ns     shift         port scan_clk at the top, ports clk and ring_clk
                                    of the engine
==========  ========  ============  ==================================================

The three clocks are asynchronous to each other. test_mode and scan_en are static within a
mode. With test_mode high the top's two clock muxes put scan_clk on both clock trees, so
the engine's shift constraints create one clock named scan_clk on its clk and ring_clk
ports.

The resets are rst_n for the main domain and ring_rst_n for the ring domain. Both are
active low, asserted asynchronously and released through a two-flop reset synchronizer in
each level and domain. test_mode bypasses the synchronizers. Every other register uses a
synchronous reset, and pure datapath registers have none. What each reset does alone is
given under Crossings and resets.


Symbol schedule
===============

A symbol is 256 samples plus the 32-sample prefix, 288 samples in all. An engine emits
eight samples a cycle, so one symbol occupies it for 36 cycles. The four engines of a
subband take symbols in rotation, and the two engines of a slot run in lockstep.

The top's scheduler counts modulo 36 from reset, whether running or not, and slot k's time
is count 9k. At slot k's time a running scheduler raises sym_start to both engines of
slot k, except the engines of a subband set to 0 words per symbol. Each subband therefore
finishes a symbol every 9 cycles. An engine then runs a fixed 36-cycle program and never
waits on another engine.

Start and stop
--------------

The start command sets a run request. The scheduler starts at count 0 once every slot holds
a complete symbol pair, that is, both engines of each slot have at least one complete symbol
delivered and not yet started. A subband at 0 words per symbol counts as holding one.

The stop command clears the run request, and the scheduler stops at the next count 0. The
last slot served is therefore slot 3, and a later start continues at slot 0 with the stream
in order. A start that reaches the scheduler before that count 0 cancels the stop, and the
schedule goes on without a gap. The scheduler counts as running from the start command's
arrival until it has stopped.

Underrun and the zero round
---------------------------

At slot k's time the scheduler checks that both engines of the slot (those of enabled
subbands) hold a complete symbol. If either does not, it starts a zero round. It raises
sym_start with sym_skip at slot k and at the next three slot times, past slot 3 into the
next round where needed, and it consumes and discards nothing. It then resumes at slot k
with the normal check. Each slot gives up exactly one symbol time, so slot order and lo/hi
pairing are kept, and the late symbol plays as soon as it is complete. The sticky underrun
flag is set, and a zero round can follow another.

A stop does not wait for a zero round to end. The scheduler stops at the next count 0 as
usual and keeps the number of zero slots still owed. After the next start these run first,
from slot 0, and the slot that ran short then gets the normal check. For example, an
underrun at slot 2 gives zero symbols at slots 2 and 3. If a stop lands then, the next start
gives zero symbols at slots 0 and 1 and then checks slot 2 again. Slot order and pairing
are kept across the stop.

With sym_start, sym_skip makes the engine send a zero symbol. It has smp_sof and zero
samples and tail, and the engine reads neither its symbol store nor its tables for it.

Apply
-----

An apply request from the top's ring node makes the scheduler raise sym_apply to all eight
engines at the four slot times of the next round that begins at count 0. The pulse goes
with sym_start where the schedule raises one and alone otherwise, so a stopped lane applies
too. The scheduler acknowledges the request with the round's last pulse.

An engine copies its staged coefficients in the first cycle of the frame that carries the
apply and carries that copy with the frame through its pipeline. The filter loads it when
the frame's first prefix beat enters, so the frame's 288 outputs and its tail use the new
set, and later frames keep it. The same symbols of all eight engines switch together, and
a stopped lane switches once the symbols in flight have passed.

The copy is taken at the frame's start because the frame needs about 135 cycles to reach
the filter. Apply busy clears a few ring cycles after the round's last pulse, and a host
that writes COEF registers right after that can change an engine's staged copy in that
time. Had the filter read the staged copy on arrival, the apply frame would have used a
mixture of the old and the new set.

Engine frames
-------------

Each engine has a 36-cycle frame counter. rst_n stops it, and no frame runs until the
first sym_start or sym_apply after reset, which starts the counter at phase 0. No frame is
therefore ever cut short, and the engine outputs zeros until then. From then on the counter
runs freely, and every later sym_start or sym_apply must fall on phase 0, a whole number of
frames after the first (the RTL asserts this). Every frame runs through the whole
pipeline. A frame without sym_start, or with sym_skip, carries zeros, and only frames
started by sym_start produce smp_sof. Because zero frames keep flowing, the pipeline
flushes itself.

Throughput
----------

A subband symbol carries at most 127 x 8 = 1016 bits of payload. Typical loading is 750
bits, and 2 x 750 bits every 9 cycles at 1.35 GHz is 225 Gb/s. The workload run of the
top's testbench prints ``FIGURE symbol_cycles`` (the mean number of cycles between finished
symbols of one subband) and ``FIGURE raw_gbps`` (payload bits accepted per cycle times
1.35, to one decimal, at typical loading). Both are taken over whole 36-cycle rounds in
steady state. The locked goals are bench_symbol_cycles at most 9.0 and bench_raw_gbps at
least 225.0.


Engine
======

Data flows through the engine in this order:

#. Link receiver. It takes 32-bit beats with valid, ready and last and writes two beats to
   each 64-bit word of the symbol store.
#. Symbol store, one fakeregfile_64x64 (1R1W). A symbol uses at most 16 words, so the store
   is run as four 16-word slots. One is read while up to three fill, which lets the link run
   a whole symbol ahead. At maximum loading, once the stream has filled the stores, the lane
   rides out a gap of up to 30 cycles in the bit stream, and another after at least 300
   cycles of full-rate stream.
#. Loading and pre-emphasis tables, two fakeram_32x46 (single port).
#. Bit unpacker and QAM mapper, 0 to 32 bits a cycle, Gray-coded square or rectangular
   constellations up to 256-QAM.
#. Pre-emphasis, a complex multiply of each point by its table entry.
#. Transform, the real 256-point inverse DFT of a Hermitian spectrum, done as a 128-point
   complex inverse transform at four points a cycle with pairing ahead of it.
#. Reorder banks, two fakeregfile_64x64.
#. Prefix reader, eight samples a cycle for 36 cycles.
#. Stitching filter, the calibrated crossover FIR that also trims fractional phase and gain.
   It has ``TAPS`` taps and eight outputs a cycle, so 8 x TAPS multiplies feed eight adder
   trees. It also computes the tail, the filter's output past the symbol's last sample.
#. Output quantizer, in the module ``dmt_quantizer``, used for the samples and the tail.

Every engine port is registered at the boundary (inputs go into a flop first, outputs come
straight from a flop), and every SRAM's read data goes straight into a flop. There are three
exceptions:

* lnk_ready is ANDed after its flop with the output of a reset synchronizer of its own, fed
  by rst_n, so that no beat is taken at the edge where a reset begins. The separate copy
  keeps the port path off the main reset tree.
* ring_in feeds the ring node's logic ahead of its one register, so that each node delays a
  byte by one ring_clk cycle.
* ring_out is ANDed after its flop with the ring domain's synchronized reset, so that it is
  idle from the edge where ring_rst_n asserts.

The arithmetic below is two's complement throughout, and ``>>`` is an arithmetic right shift
(floor). The widths given cannot overflow for any table contents, so there is no internal
saturation.

Link and symbol store
---------------------

* Beat i of a symbol (i from 0) goes to store word ``slot*16 + i/2``, bits 31:0 for even i
  and 63:32 for odd i, through the write mask. A symbol has at most 32 beats.
* The four slots are used in order. A slot is free again when the frame reading it has
  finished reading. lnk_ready is low while the slot that the next beat would go to still
  holds a symbol not completely read, and while the main domain is in reset.
* The link receiver records each slot's beat count.
* A symbol's bit stream is its beats concatenated, bit 0 of beat 0 first.

Tables
------

* The entry for subcarrier k (0 to 127) has loading in bits 3:0 (0 to 8), pe_re in bits
  12:4 and pe_im in bits 21:13 (9-bit signed each), and bit 22 is the parity, the XOR of
  bits 21:0. The ring node writes loading values above 8 as 8.
* RAM 0 word w holds entry 4w in bits 22:0 and entry 4w+1 in bits 45:23. RAM 1 word w holds
  entries 4w+2 and 4w+3 the same way.
* In a real frame both RAMs read word c in frame cycle c, for c = 0 to 31. A parity error
  on such a read sets the sticky parity flag, and the entry is used as read.
* Ring accesses to the tables run in the cycles that the datapath leaves free, frame cycles
  32 to 35 of a real frame, every cycle of a zero frame and every cycle before the first
  frame. The RAMs have no write mask, so a ring write of one entry is a read of its word
  and a write of the merged word. The read, the word's capture in its flop and the write
  take three consecutive cycles, and the sequence starts only when none of the three meets
  a datapath read. In a real frame it therefore falls in frame cycles 32 to 34, or 33 to 35
  when the command arrives late, and no datapath read ever falls between the read and the
  write. A ring read of an entry uses the same three cycles.

Unpacker and mapper
-------------------

* Subcarriers are taken in order, four a cycle (k = 4c to 4c+3 in frame cycle c), and each
  consumes loading(k) bits of the symbol's bit stream in order. Subcarrier 0 consumes its
  loading like the others but always maps to 0.
* For loading b, ``bI = ceil(b/2)`` bits are taken for the I axis, then ``bQ = floor(b/2)``
  for Q, each least significant bit first. Each index g is a Gray code and is decoded to
  ``n = g ^ (g>>1) ^ (g>>2) ^ ...``. The level is ``2n - (2^bits - 1)``, and an axis with no
  bits has level 0. So b = 1 is BPSK on I, b = 2 QPSK, b = 3 a 4 x 2 rectangular 8-QAM and
  b = 8 256-QAM.
* A point a = (aI, aQ) has components in [-15, 15], 5 bits signed.
* In a real frame the sum of the loadings is checked against the symbol's beat count. The
  expected count is ``8 * ceil(total/256)``, and a difference sets the sticky mismatch
  flag. Mapping goes ahead regardless, and missing bits read as 0.

Pre-emphasis
------------

::

    XI = aI*pe_re - aQ*pe_im        exact, 14 bits
    XQ = aI*pe_im + aQ*pe_re
    X  = (XI >> 2, XQ >> 2)         12 bits each

Zero frames give X = 0.

Transform
---------

The spectrum is X[k], k = 0 to 127, with X[0] forced to 0. The output is x[n], n = 0 to 255,
and ``x = x_true / 64``, where ``x_true[n]`` is the unnormalized inverse DFT
(``sum of Xfull[k] e^{+j 2 pi k n / 256}``) of the Hermitian spectrum with Xfull[k] = X[k]
and Xfull[256-k] = conj(X[k]) for k = 1 to 127 and zero at DC and Nyquist.

Every rotation by a general angle is a twiddle with Q1.10 constants::

    twiddle(v, i, N) = ((vr*C - vi*S) >> 10, (vr*S + vi*C) >> 10)
    C = round(1024*cos(2*pi*i/N))
    S = round(1024*sin(2*pi*i/N))

``round()`` rounds half to even, as Python's does. A twiddle multiplies v by
e^{+j 2 pi i / N}. Every constant fits 12 bits signed (-1024 to 1024), and a twiddle whose C
or S is 0 or +-1024 is exact and needs no multiplier. The model prints the table, and the
RTL's constants (``dmt_twiddle_pkg``) are written from the model by
``scripts/twiddle_pkg.py``. A multiplication by j is always exact, ``(re, im) -> (-im, re)``.

Pairing. For k = 0 to 127, with ``p = (128 - k) mod 128``::

    E = X[k] + conj(X[p])          components 13 bits
    D = X[k] - conj(X[p])          (E = D = 0 for k = 0)
    T = twiddle(D, k, 256)         components 14 bits
    Z[k] = ((Er - Ti) >> 1, (Ei + Tr) >> 1)

The mapper writes points in natural order, four a cycle, and the transform reads them
during the following frame in the order that its first step needs. Point 1, for example,
pairs with point 127 and is still needed in the last cycle of that read window, while the
next symbol's first row (points 0 to 3) arrives in the first cycle. The pairing buffer
therefore holds two symbols of points, 2 x 128 x 24 = 6,144 flops.

The 128-point inverse DFT is done in four steps, with the four lanes split by output index
modulo 4, ``z[4a + b]`` for a = 0 to 31 and b = 0 to 3.

#. For each k1 = 0 to 31, a four-point inverse DFT over k2 of ``V[k2] = Z[k1 + 32*k2]``,
   exact in 16 bits::

       u0 = V0 + V2     d0 = V0 - V2
       u1 = V1 + V3     d1 = j*(V1 - V3)
       Y0 = u0 + u1     Y2 = u0 - u1
       Y1 = d0 + d1     Y3 = d0 - d1

#. ``Y_b = twiddle(Y_b, b*k1, 128)`` for b = 1, 2, 3. Y_0 is unchanged.
#. Lane b runs a 32-point radix-2^2 decimation-in-frequency inverse DFT over k1. Its vector
   v has positions p = 0 to 31, written ``p = 16*a0 + 8*a1 + 4*a2 + 2*a3 + a4``, and starts
   with ``v[k1] = Y_b[k1]``. In each of five stages s = 0 to 4 (h = 16 >> s), in every block
   of 2h positions and for i = 0 to h-1 within the block, with A = v[i] and B = v[i+h]::

       v[i]   = (A + B) >> 1            per component
       v[i+h] = (A - B) >> 1

   After each stage the vector is turned position by position:

   ======  ==================================================================
   stage   then, at position p
   ======  ==================================================================
   0       times j where a0 = 1 and a1 = 1, unchanged elsewhere
   1       ``twiddle(v[p], r*(a0 + 2*a1), 32)`` with ``r = 4*a2 + 2*a3 + a4``
   2       times j where a2 = 1 and a3 = 1, unchanged elsewhere
   3       ``twiddle(v[p], a4*(a2 + 2*a3), 8)``
   4       nothing
   ======  ==================================================================

   The twiddles after stage 1 are exact where r = 0 or a0 = a1 = 0, and those after stage 3
   are the octant constants 1, j and (+-724 + 724j) / 1024. After the last stage position p
   holds ``out[bitrev5(p)]``, and lane b's out[a] is z[4a+b].

``z[m] = x[2m] + j*x[2m+1]``, 16 bits signed each. From step 1 on, every value stored
between steps and stages is 16 bits signed, and the sums inside a lane stage are 17 bits.

This is the radix-2 decimation-in-frequency transform with the twiddles of stages 0 and 1,
and of stages 2 and 3, merged into one rounding each. In hardware each lane has one general
twiddle multiplier after stage 1 and one octant multiplier (a single constant, 724) after
stage 3, and the factors j are wiring. With four multipliers in the pairing (13-bit
operands) and three in step 2, the transform has eleven general complex multipliers, all
with 12-bit constants.

The model checks the transform against a floating-point inverse DFT of the same spectra.
The worst error it has seen is 4.2 LSB against a derived bound of 18.8, and the mean error
is -0.48 LSB, the bias of the halving floors.

Reorder banks
-------------

Word a of half h (address 32h + a) holds x[8a] to x[8a+3] in bank 0 and x[8a+4] to x[8a+7]
in bank 1, sample j of the word in bits 16j+15:16j. Frame n uses half n mod 2, and the
transform and the prefix reader each keep their own half bit, toggled every frame. The
transform writes one word to each bank a cycle, 32 writes a frame, in whatever order its
lanes produce them (typically bit-reversed a). With lanes split by index modulo 4, each of
its output cycles holds eight consecutive samples, so no transpose is needed.

Prefix reader
-------------

The reader reads words a = 28, 29, 30, 31, 0, 1 to 31 of its half, both banks at once, 36
reads in all. This gives ``s[i] = x[(i + 224) mod 256]`` for i = 0 to 287, eight a cycle, and
output beat b carries s[8b] to s[8b+7]. The reader starts in the cycle after the
transform's done pulse for its frame. It ends 68 cycles after the frame's first write to the
same half, and the writes of two frames later begin 72 cycles after it, so they never
overtake its reads.

Stitching filter
----------------

* Coefficients h[0] to h[TAPS-1] are 12 bits signed, with 1.0 = 1024. rst_n resets the
  staged copy, the copy that an apply frame carries and the filter's applied set to h[0] =
  1024 and the others 0, a pass-through.
* ``y[i] = sum over t of h[t] * s[i - t]`` for i = 0 to 287, with s at negative indices 0
  (the previous symbol's tail is added at the top). The products are 16 x 12 bits and the
  sum is kept at full width (31 bits are enough).
* ``tail[j] = sum over t = j+1 to TAPS-1 of h[t] * s[288 + j - t]`` for j = 0 to TAPS-2.
  With five taps it uses s[284] to s[287], which are prefix samples 28 to 31, so the tail is
  computed while the prefix passes.
* Coefficients change only at frame boundaries. A frame that carries an apply uses the
  copy it took at its start (see Apply) for all 288 outputs and its tail, and later frames
  keep it.

Output quantizer
----------------

``q = y >> 13``, truncated toward minus infinity and saturated to [-512, 511]. The tail goes
through the same module. The late change replaces this rule (see Late change).

Output timing
-------------

Output beat 0 with smp_sof appears a fixed number of cycles after sym_start, and beats 1 to
35 follow in consecutive cycles. tail_data changes in the cycle of output beat 8 of every
frame and then holds for 36 cycles, holding that frame's quantized tail (zero for a zero
frame). The next slot's first beat arrives one cycle after it changes. The exact latency is
in the interface document.


Top
===

Splitter
--------

bs_data, bs_valid and bs_sof are registered beside their pins, and a word is taken when
bs_valid and bs_ready are both high at a clock edge. Symbols arrive in the order lo s, hi s,
lo s+1, hi s+1, and each symbol's bits come in subcarrier order, least significant first,
padded with zeros to whole 256-bit words. The words per symbol (0 to 4) of each subband are
set through the top's ring registers. bs_sof marks the first word of each symbol pair, which
is the lo symbol's first word, or the hi symbol's when the low subband is at 0 words.

* After reset the splitter takes words and drops them until one arrives with bs_sof. That
  word is the first word of slot 0's pair, and the words dropped are counted nowhere.
* Words then go in order. The low subband's words of a pair go to lo j, the high subband's
  to hi j, and the next pair to slot j+1 (mod 4), starting at slot 0.
* A word with bs_sof anywhere but at a pair's first word sets the sticky framing flag and is
  still taken as the next word in order. A pair's first word without bs_sof is taken
  normally.
* Each engine has a four-word buffer. A word leaves as eight 32-bit beats, bits 32i+31:32i
  as beat i, with lnk_last on the last beat of the symbol's last word. Each buffer has an
  output stage with one spare beat, so that the engine's lnk_ready drives only the output
  flops.
* The targets of the next three words are held as registered one-hot vectors, and each
  buffer registers whether it has one, two or three words free, so that bs_ready and every
  write strobe come from registers alone. This is what lets the decisions span the 600 um
  north strip in one cycle.
* bs_ready is low while the main domain is in reset, when the next word's buffer is full,
  while a words-per-symbol change is in progress, and while both subbands are at 0 words
  per symbol. Its flop is ANDed with the output of a reset synchronizer of its own, fed by
  rst_n, so that it falls as the reset asserts. That copy has no test-mode bypass, because
  bs_ready has little time after its clock edge and the gate drives no register. Words are
  also accepted while the lane is stopped, filling the buffers and symbol stores.

There is no symbol marker in the stream beyond bs_sof, so the words per symbol and the
loading fields may change only while the lane is stopped and drained. The top refuses a
words-per-symbol write while running. While stopped, the splitter takes the new values and
goes on at the first word of the pair it had reached, as the interface document gives it.

Scheduler
---------

The scheduler runs the schedule above. For each engine it counts the complete symbols
delivered (lnk_last accepted by the engine) minus the symbols started (sym_start without
sym_skip); the counts are kept in the engines' buffers. sym_start, sym_skip and sym_apply
are registered once more beside each engine, so an engine sees them one cycle after the
scheduler's count.

Each column's buffers, each south slot, the splitter and the clip counter have their own
reset synchronizer, hung on a copy of the main one, so that no reset net spans the die.
Assertion stays immediate, and these units leave reset two cycles after the scheduler and
the ring node, before any command can reach them.

Overlap-add, combiner and clip
------------------------------

For slot k and each subband, a beat with smp_sof gets the tail of slot k-1 of the same
subband (slot 0 takes slot 3's) added to its samples 0 to TAPS-2, giving 11-bit values
``v = smp + tail``. Other beats pass as ``v = smp``. A zero symbol has smp_sof, so it also
receives the previous symbol's tail. A symbol followed by a frame without smp_sof (the last
one before a stop) has its tail dropped.

Then, sample by sample::

    dac_a = clip(v_lo + v_hi)       clip to [-128, 127]
    dac_b = clip(v_lo - v_hi)

A subband at 0 words per symbol contributes 0. The top keeps a clip count, a 16-bit
saturating count of the clipped samples of lane a and of lane b, so a sample position
clipped on both lanes counts twice. The ring can snapshot and clear it.

DAC lanes
---------

``dac_a[64k+8i+7 : 64k+8i]`` is sample i of slot k's current beat, and dac_b is laid out the
same way. dac_sof[k] is slot k's smp_sof (from either engine, the two agree when both
subbands are on) at the same stage. dac_valid is high while any slot carries a symbol's beat,
from its smp_sof through its beat 35. A DAC word thus holds eight samples from each of four
symbols in progress, and the DAC interface puts them in sequence (see the integration
notes). The equal 7-cycle latency bound leaves no room for a symbol reorder in this block.

From an engine's smp_data and tail_data ports to the DAC pins there are exactly four
register stages, counting the DAC flops, for every engine. The bound is seven.


Configuration ring
==================

The ring runs from ring_in through the top's node, then lo0 to lo3 and hi0 to hi3, and back
to ring_out. Every node, the top's included, uses the same framer (``dmt_ring_framer``).
The top drives its ring_out straight from hi3's ring_out, with no register of its own, so a
byte leaves the block nine ring_clk cycles after it entered, one for each node. The path
from hi3's output flop to the west edge has the whole ring_clk period less the 2.5 ns
output delay.

Framing
-------

* ring_in and ring_out carry 9-bit bytes on ring_clk. A frame is four consecutive bytes.
  Byte 0 has bit 8 set and the others have it clear, and idle bytes are ``9'h000``.
* Byte 0 holds the field in bits 7:4 and the opcode in bits 3:0. Byte 1 is the register
  address, byte 2 data bits 7:0 and byte 3 data bits 15:8.
* Every node passes each byte with one ring_clk cycle of delay. Bytes with bit 8 clear that
  are not part of a frame pass unchanged. Node positions are top 0, lo0 to lo3 1 to 4 and
  hi0 to hi3 5 to 8.
* A write takes effect in its node with byte 3, and a read replaces bytes 2 and 3 with the
  register's 16-bit value as the frame passes. A frame has thus taken effect in its node
  when it emerges at ring_out.

======  ================  =====================================================================
opcode  name              at a node
======  ================  =====================================================================
0       idle              passed unchanged
1       write             field is the hop count. At hop 0 the node executes it and passes it
                          on as 9, otherwise it passes it on with hop - 1
2       read              as 1, passed on as 10 after execution
3       span of 4 nodes   field is the hop to the first node of the span. At hop 0 the node
                          executes it and passes it on as 4 with field 2, otherwise with
                          hop - 1
5       span of 8 nodes   as 3, passed on as 4 with field 6
4       span continue     the node executes it and passes it on with field - 1, or as 9 when
                          the field is 0
9       write done        passed unchanged
10      read done         passed unchanged
14      refused           passed unchanged
======  ================  =====================================================================

Other opcodes are passed unchanged. The field of a span continue counts the nodes still to
execute after the next one. A host writes all lo engines with opcode 3 at hop 1, all hi
engines with opcode 3 at hop 5 and all eight with opcode 5 at hop 1.

Top node and apply
------------------

The top node can refuse. While its refuse input is high, a frame of opcode 1, 3 or 5 with
hop above 0, or of opcode 4, leaves as opcode 14 with the field it would otherwise have
carried on (hop - 1, or the span's count), executes nowhere, and sets the write-refused
status flag. A span that starts at the top node (opcode 3 or 5 at hop 0) executes there and
in every node of its span and is never refused, so a host starts spans at node 1 or later.

Ring registers are shadows of what the main domain uses. A coefficient write updates the
engine's shadow and sends a request to its main domain, which copies all shadows into the
staged copy and acknowledges. An apply (the top's apply command) works in four steps:

#. The top node sets apply busy and from then on refuses the frames above, and a further
   apply.
#. It waits 16 ring cycles. A write that left the top node ahead of the apply executes in
   the farthest engine, eight nodes on, at most four ring cycles after the apply executed at
   the top, because a frame is four bytes long and each node adds one cycle. The engine's
   staged copy follows after one round trip of its crossing, or two when the write met a
   copy still in flight, about seven ring cycles in all.
#. It sends the request to the scheduler, which runs the apply round.
#. Busy clears on the scheduler's acknowledge, which comes with the round's last pulse.

The staged copy, the copy that an apply frame carries and the filter's applied set live in
the main domain. rst_n resets them to the pass-through and ring_rst_n leaves them alone.

Run and words per symbol
------------------------

run and the two words-per-symbol values are main-domain registers. They change only through
the top's commands (start, stop and a words-per-symbol write), ring_rst_n leaves them
unchanged, and reads return the main copies. An apply does not touch them. rst_n resets them
to 0.

Top commands
------------

Start, stop, clear clip count, a words-per-symbol write, a status clear (STATUS bit 0 or 1)
and a clip snapshot (a CLIPS write) share one request and acknowledge pair into the main
domain, so only one of them is in flight at a time. The main domain acknowledges a command
once it has taken effect, and a words-per-symbol write only once the splitter uses the new
values. A command written while one is in flight, or while the main domain is in reset, is
refused and sets CONTROL bit 3. After ring_rst_n the node sends one command of its own on the
same pair to read the main copies of the words per symbol back. The apply has a pair of its
own and does not wait for this one. The interface document gives every outcome.


Crossings and resets
====================

Every request crosses between domains as a toggle with an acknowledge toggle back. Each
end of a pair is cleared by its own domain's reset and by the other domain's reset, brought
into its domain through a reset synchronizer, so a reset of either side clears both ends.

One hazard remains, a main-domain receiver of a toggle sent from the ring domain. After a
short pulse of either reset, even one that no ring_clk edge sees, the main end leaves reset
before the ring end has seen the reset and cleared its toggle. The ring end's clear (both
resets synchronized into the ring domain) is therefore exported as ``ring_side_ready``. The
main domain synchronizes it with three flops cleared by the main end's clear
(``dmt_xdomain_guard``), and every such receiver is enabled only while that level is high.
Either reset pulls ring_side_ready low asynchronously and clears the three flops, and
ring_side_ready rises only after the ring end has cleared, so the receiver never sees a
stale toggle. This needs both copies of a reset to see its pulse less than a main cycle
apart, so the constraints of each level hold both within one main period of the reset's pin
(200 ps in the engine). ring_side_ready is the product of two synchronizer outputs and can
glitch only when one reset asserts as the other releases, and that assertion also clears the
three flops. Toggles sent the other way need no guard, because their receivers in the ring
domain are released at the second ring_clk edge after the rise, long after the main end has
cleared. Both levels use the same guard.

Sticky status flags are held in the main domain and read through ``dmt_sync`` in the ring
domain. Their clears cross the other way as request toggles. Multi-bit values (the clip
count, table data and words per symbol) cross only as qualified data, held stable by the
sender from request to acknowledge. A table command's address and data are copied when it
is accepted. The coefficient shadows are the exception, since the staged copy takes them
while the host may write again. A COEF write that meets a copy still in flight therefore
sends one more copy after the acknowledge, and a copy taken while a shadow changed is always
followed by a clean one before the apply's wait has passed.

.. list-table::
   :header-rows: 1

   * - state
     - rst_n alone
     - ring_rst_n alone
   * - scheduler
     - stopped, run request cleared
     - runs on
   * - buffers, stores and symbols in flight
     - dropped, with bs_ready and lnk_ready low
     - kept
   * - DAC lanes
     - zero, dac_valid low
     - run on
   * - run and words per symbol
     - reset to 0
     - kept
   * - staged and applied coefficients
     - reset to the pass-through
     - kept
   * - coefficient shadows and other ring registers
     - kept
     - reset (shadows to the pass-through)
   * - main-domain sticky flags
     - cleared
     - kept
   * - SRAM contents
     - kept
     - kept
   * - frames on the ring
     - run on
     - dropped
   * - requests in flight
     - cleared at both ends
     - cleared at both ends

While the main domain is in reset, ring commands that need it report busy and are
refused. A command accepted just after the reset waits for the guard and then runs. The
interface document gives every outcome.


Scan and clock gating
=====================

Scan is full scan with mux-D flops. ASAP7's scan flops have no asynchronous reset, so only
the reset synchronizers use one. No chain crosses a clock domain. The engine has nine
chains, eight on clk and one on ring_clk (bit 8), running west to east. The top
concatenates them along each row and adds four main chains and one ring chain of its own,
23 in all. The RTL ties scan_out to 0, and the chains are stitched in layout.

Clock gates are the wrapper ``dmt_clock_gate`` around the ICG cell, with scan_en as its
test enable. The wrapper ORs the inverted synchronized reset into the enable, so that gated
registers see their synchronous reset. Large register banks with a common enable (the
pairing buffer, the splitter's word buffers, coefficient registers) are gated.

The chains are stitched after the first global placement. In the engine each chain takes
a band of flops from south to north and runs through it from west to east. At the top we
stitch within a gated branch first and by location second. Each band is taken one clock
gate's branch at a time from west to east, with the free registers as one more branch, and
within a branch the chain snakes through stripes 4.32 um tall, turning at every stripe that
holds flops. Neighbours on a gated chain then share the tree down to their gate, and close
neighbours on the free tree share more of it than distant ones, so a shift path sees a
short uncommon clock path. Stitched by location alone, in bands across the whole die, the
top's chains stepped between the splitter's banks at almost every flop, and nearly every
scan input needed a hold buffer.

A synchronizer's first stage may be metastable, so its output must load nothing but its
second stage. At both levels every bit of a two-flop synchronizer (``dmt_sync``) goes on its
chain as one unit, all stages in order at the place of the first. The stitcher finds them
by the wrapper's instance and stops the placement stage on any other order, and the scan
shift check fails a routed chain in which a stage other than the last feeds anything but
its own next stage.

The Vt mix is LVT and RVT, with SLVT only where slow-corner repair needs it, at most 35% of
cells.


Power and IR
============

* The engine has M1 and M2 followpins and M5 straps, and its supply pins are on M5 with no
  supply above. The SRAMs' M4 power pins are joined by M5 straps over them, 0.6 um wide at a
  1.44 um pitch a pair in the east column and 1.496 um in the west, which reach two pairs
  past the SRAMs' halo over the rows. In the west column every SRAM pin end lies in a gap or
  under most of a strap, since a strap over only a pin's end leaves a via pad that the kit's
  rules forbid (M4.W.3, M4.S.2).
* The 2% static IR limit per rail is split into 0.5% inside the engine and 1.5% in the top,
  because the drops add. Each SRAM counts 2 mW (estimate).
* The engine's own IR check is fed only where the top's M6 straps cross its M5 pins. Those
  crossings repeat in both engine rows, and every SRAM sits under several. A check fed along
  the whole M5 pins would hide the drop at the SRAMs.
* Engine signals route on M1 to M5 and top signals on M1 to M7.

Top grid
--------

The top's grid is sized from its 1.5% share, 10.5 mV a rail. It was sized for engines of
58.8 mW, 84 mA a rail, the power of the bench run then used (run signoff-runs), with the
eight together 97% of the block's current. The chip's grid feeds the block's M9 straps where it crosses them, at points at
most 40 um apart on every strap, and its VDD and VSS straps alternate. The top's IR check
takes these points as ideal sources, and it draws each engine's whole current from the
middle row of the engine's M5 pins, while in silicon an engine draws it along the whole
pins, from every M6 crossing. The engine's own check covers the drop from the crossings to
its cells, so the top's grid is built for the check's model without costing the engine.

The first grid (M8 and M9 at 43.2 um a net, M6 at 10.8 um) read 2.27% and 2.24%. About
1.5 points of that lay in the M5 pins between the middle row and the nearest M6 crossing,
2.7 um away, and most of the rest in M8 and M9 carrying an engine's current over about
20 um. The grid that replaced it:

======  ==========  =====  =================================  ===============================
layer   direction   width  placing                            extent
======  ==========  =====  =================================  ===============================
M1, M2  horizontal  0.018  rails, 0.54 um pitch               rows of the strips and channels
M5      vertical    0.216  VDD and VSS 2.7 apart, 5.4 a net   strips and channels
M6      horizontal  0.544  pairs 0.152 apart, every 6.0 um    core
M7      vertical    0.544  VDD and VSS 1.35 apart, 2.7 a net  core
M8      horizontal  1.7    VDD and VSS 2.7 apart, 5.4 a net   core
M9      vertical    1.7    VDD and VSS 2.7 apart, 5.4 a net   die, supply pins
======  ==========  =====  =================================  ===============================

* One M6 pair and one VDD and VSS pair of M8 straps are centred on each engine's middle
  row, so the check's current leaves the pins 0.35 um from where it enters them. The M6 pairs repeat every 6 um,
  which divides the 162 um between the rows, so every engine sees the same crossings, but
  not the 75.6 um from an engine's middle to its edge, so no pair lies over its pins. In the
  channels pdngen adds a strap where a pair would cross an engine's edge.
* In the strips and channels the M5 straps take the rails every 2.7 um, so that no rail hangs
  more than about 5 um off its net's strap where the strips end at an engine's halo.
* From the middle rows M7 and M9 carry each engine's current up and down to the feed rows,
  so both are dense. M7 keeps about half its tracks for signals, and M9 carries none. Only
  M9 reaches the die's edge, as the block's supply pins.
* Every via stack joins neighbouring metals, except the rails' M2-to-M5 stacks in the strips
  and channels, which are the engine's own kind. V6 cuts stand 0.078 um apart and V8 cuts
  0.114 um, as the kit's spacing rules need.
* The feed points lie in rows 32.4 um apart for each net, the fewest that keep them at most
  40 um apart and repeat from one engine row to the next, 162 um up. VDD and VSS rows
  alternate 16.2 um apart, and each engine's middle row lies halfway between a VDD and a
  VSS row. The integration notes give the rows.

The drop expected on each layer, by hand, for one engine's 84 mA on one rail in the check's
model, with the check's resistances (M5 0.463, M6 0.38, M7 to M9 0.401 ohm a square; a V5
cut 11.8, a V6 or V7 cut 8.2, a V8 cut 6.3 ohm):

==================================  ===============================  =======
path                                model                            drop
==================================  ===============================  =======
M5 pins, middle row to the M6 pair  40 pins a rail, 0.35 um each     1.3 mV
V5 at those crossings               18 arrays of 80 cuts, 22 of 24   0.9 mV
M6 pair to the M7 straps            up to 4.5 mA a crossing, 1.4 um  0.7 mV
V6                                  56 arrays of 49 cuts             0.3 mV
M7, M6 pair to M8 pair              1.5 mA a strap, 1 um             1.1 mV
V7 and V8                           147 and 196 cuts an array        0.4 mV
M8 to the M9 straps                 3 mA a strap, 2.7 um at most     0.6 mV
M9 to the feed rows                 1.5 mA each way, 8.1 um          3.0 mV
total                                                                8.3 mV
==================================  ===============================  =======

That is 1.2% by hand, an upper bound that keeps each engine's current on the straps over
the engine itself. The M7, M8 and M9 straps run on past the engines, so the current spreads
wider, and the grid alone, with the engines at 58.8 mW and the top's cells left out, read
0.80% on VDD and 0.81% on VSS in the kit's IR solver, and the sign-off's ir check on the
routed top read 0.80% and 0.85% (run closure). With M7 half as dense it read 0.98%
and 0.97%, and with the rows 38.16 um apart and not aligned to the engines 1.00% and
1.16% (run top-grid). The sign-off figures are in the runs table.

That bench run was mostly configuration and idle time. On the steady workload, with the
lane at 225 Gb/s and every engine busy (run power-workload), an engine draws 108.0 mW,
154 mA a rail, and the eight together 96% of the block's 897 mW. The hand sum above then
comes to 15.2 mV (2.2%), and the sign-off's ir check read 1.48% on VDD and 1.51% on VSS,
over the share. M8 and M9 carry no signals, so we widened both to 1.7 um, which with VDD and
VSS 2.7 um apart leaves the 1 um that the kit's spacing table asks between straps that wide
(M8 and M9 may be at most 2 um wide). M8 became a full mesh like M9, 5.4 um a net in place
of one pair every 10.8 um, which spreads each engine's current over more M7 to M9 paths.
Laid out from the grid stage and checked on the steady workload (run power-workload), the
top read 0.95% on VDD and 1.06% on VSS. The layer table above gives the grid as now built,
and the hand sum is that of the M8 pairs every 10.8 um.

Over each engine the M6 pairs block about 550 of its 2,362 M6 tracks and the M7 straps about
1,260 of its 2,356 M7 tracks, with their spacing, which leaves about 1,800 and 1,100. The links
to the south row and the north row's samples need about 160 wires a column.

Floorplan
=========

Engine
------

The engine is rectangular with aspect 1:1 to 1.5:1 at 62% starting utilization. Its area
comes from the first synthesis, and the estimate is about 100 x 100 um:

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - 38,000 cells at about 0.14 um2 (scan flop 0.36, NAND2 0.06, full adder 0.20)
     - 5,300
   * - two fakeram_32x46 (6.08 x 11.20 um)
     - 136
   * - three fakeregfile_64x64 (8.36 x 28.00 um)
     - 702
   * - total
     - 6,140
   * - at 62%
     - 9,900

The outline is set from the first netlist in the same way. The cell area of the count by
unit in runs/ plus the 838 um2 of macros, divided by 0.62, gives the core area, and the
aspect is chosen within 1:1 to 1.5:1 to fit the macros and the pin counts below.

Data flows north to south. The symbol store sits near the link pins, the tables beside the
mapper, the transform in the middle, and the reorder banks in the south with the filter
beside them and the output flops along the south edge. An SRAM has all its pins on its left
edge on M4, so each macro faces them toward the logic that uses them, with room in front
for hold buffers. The clock pin is at mid-height on the west edge.

=====  ====================================================  =====
edge   ports                                                 pins
=====  ====================================================  =====
north  sym_start, sym_skip, sym_apply, lnk_*                 38
south  smp_data, smp_sof, tail_data (TAPS = 2)                91
west   clk, rst_n, ring_clk, ring_rst_n, ring_in,            24
       test_mode, scan_en, scan_in
east   ring_out, scan_out                                    18
=====  ====================================================  =====

The south edge is the densest, at about 0.8 um a pin.

Top
---

The engines stand in two rows of four, all in R0. The north row holds lo0 to lo3 from west
to east and the south row hi0 to hi3, so column k is slot k. Channels between engines are at
most 12 um wide, and the edge strips hold the top's logic:

* North strip, 16 um. It holds the bit stream pins and the splitter with its engine buffers,
  8,192 flops (eight engines, four words of 256 bits). These take about 3,000 um2, and with
  the input registers and beat multiplexers about 3,500 um2 (estimate), which at 62% needs
  12 um of a 470 um strip. The rest is for the 256-bit bus fanning out to eight buffers.
* South strip, 12 um. It holds the overlap-add, combiner, clip and DAC flops, with slot k's
  logic and pins below column k. Four register stages on about 740 bits a slot, with 64
  eleven-bit and 64 twelve-bit adders, come to about 1,600 um2 (estimate), 6 um at 62%.
  The rest is for the tails passed between columns and the north row's samples arriving
  from above.
* West strip, 22 um. It holds the clock, ring and scan pins, the clock muxes and clock root,
  the scheduler and the top's ring node. Its logic is small, and the width serves the clock
  root and column 0's clock, ring and scan branches.
* East strip, 12 um. It has no logic of its own. It turns the ring from lo3 to hi0 and
  brings the rows' scan chains back west.

The die follows from the engine outline (W x H)::

    width  = 22 + 4W + 3 x 12 + 12 = 70 + 4W      = 470 um for W = 100
    height = 16 + 2H + 12 + 12     = 40 + 2H      = 240 um for H = 100

That is 1.96:1, close to the 2:1 asked. The outline is fixed at RTL freeze from the first
netlist.

=====  ===================================================  =====
edge   ports                                                pins
=====  ===================================================  =====
north  bs_data, bs_valid, bs_sof, bs_ready                  259
south  dac_a, dac_b, dac_sof, dac_valid                     517
west   clk, rst_n, ring_clk, ring_rst_n, scan_clk,          71
       ring_in, ring_out, test_mode, scan_en, scan_in,
       scan_out
=====  ===================================================  =====

The links to the south row and the north row's samples and tails cross the other row's
engines on M6 and M7. In each column that is 38 link wires and 121 output wires, about 160
against about 1,560 M7 tracks across a 100 um engine.


Clocking
========

The insertion delay is at most 650 ps from the block's clock pin to any flop or SRAM, and
380 ps inside an engine. Skew is at most 120 ps block-wide and 60 ps within an engine. We
plan the tree as follows:

* The top's tree reaches every engine clock pin within 270 ps, and the engine's mean sink
  latency is at most 290 ps. The latest engine sink is then 270 + 290 + 60/2 = 590 ps, 60 ps
  below the cap, and 620 ps with the 5% late derate. Inside the engine the latest sink is
  320 ps, 336 ps derated, against 380 ps.
* Engine sinks spread over the spread of pin arrivals plus the engine's own 60 ps, so the
  eight engine clock pins must be reached within 60 ps of each other to stay inside 120 ps.
* The top's flops are balanced to the engines' mean sink latency, 560 ps.
* The trunk runs east along the middle channel and branches up and down each vertical
  channel (and the west strip for column 0) to the clock pins at mid-height on the engines'
  west edges.
* SRAM clock pins hang on the register tree.
* The top's tree is built in SLVT. In LVT it reached the far engines' pins at about 380 ps and
  the top's registers at 640 ps.
* In the shift mode scan_clk drives both trees, and each engine balances its own two trees
  inside. What the top leaves between an engine's clk and ring_clk pins falls on every path
  between the engine's two trees, and is budgeted below.
* The top's clk and ring_clk pins drive a buffer ahead of the clock muxes.
* Each clock gate at the top is placed at the middle of the registers that it clocks, so
  that its branch starts at its bank, and two registers on one branch share every buffer
  down to the gate. Only the gate's own subtree (about 45 ps at FF) is left uncommon, where
  a branch that parts near the root leaves some 300 ps to the 5% derate.
* The tree builder balances gated against free branches only coarsely. After the tree is
  built, a gate whose registers are clocked earlier than the free registers of its clock,
  by more than half a delay step, is delayed at its clock pin. A late branch is left to the
  hold repair.

The cap matches the encoder's and the DAC interface's clocks.

Engine clock pins in the shift mode
-----------------------------------

We count the skew between an engine's clk and ring_clk pins as hold sees it, that is the
late arrival at one pin less the early arrival at the other, in whichever order is larger.
It has three parts:

* The 5% derate on the top's two branches from the clock muxes to the pins, each about
  290 ps long at SS and 200 ps at FF. Half the sum of the early-to-late spreads at the two
  pins comes to 45 to 50 ps at SS and 30 to 33 ps at FF on the routed top, the delay cells
  at the ring pins included. It does not depend on the balance.
* The balance. The top delays each engine's ring_clk pin in steps of one SLVT buffer
  (about 16 ps at SS) until it is no more than half a step ahead of its clk pin at SS,
  where the derate spread is the larger. At FF the offset then differs from the one at SS
  by up to 12 ps.
* Routing. Over six builds of the top the pins' offset moved by up to 17 ps from the
  placement estimate of the balance, in either direction.

==============================================  ======  ======
item                                            SS      FF
==============================================  ======  ======
derate spread of the two branches               50 ps   33 ps
balance, half a step                            8 ps    8 ps
offset between the corners                      \-      12 ps
moved by routing                                17 ps   17 ps
worst skew expected                             75 ps   70 ps
budget                                          80 ps   80 ps
==============================================  ======  ======

Balanced on the mean of both corners instead, the ring pin of lo3 ended up 20 ps behind its
clk pin at SS already at the estimate (71 ps of skew), and balanced at SS with the rounding
late, one engine reached 77 ps after routing.

The budget is one figure for both corners, since the engine's flow reads it as one source
latency range on ring_clk against clk, plus or minus 80 ps, which every corner times. The
range is read into the shift mode for the engine's hold repair after the clock tree, after
global routing and in the timing ECO on the routed wires, and for a check on the extracted
wires that fails the finish stage if any shift hold path is short with it. Paths within one tree get the range back as
reconvergence credit, so only the paths between the trees, and those from ring_in and the
ring scan input, carry the extra margin. The committed shift constraints leave the range
out, because the sign-off takes a source latency on a clock only and not on a port. The
top checks each engine's pin skew against the budget after the clock tree and again on the
extracted wires, and either check fails its stage.


Timing budget
=============

Timing is signed off at SS (0.63 V, 100 C) with 22 ps setup and 8 ps hold uncertainty and
5% OCV. One pipeline stage at SS has this much room, with RVT library figures at a 40 ps
input slew (estimate):

==============================================  ======
item                                            ps
==============================================  ======
clock period                                    740.7
setup uncertainty                               22
scan flop clock to output                       105
scan flop setup                                 37
left for logic and wire                         577
after the 5% late derate                        549
==============================================  ======

At about 50 ps a gate with its wire at SS, a stage holds 8 to 10 gate levels once local
skew is allowed for. A 16 x 12 multiply and its adder tree do not fit one stage, so every
multiplier output is registered and the adder trees are split.

The SRAMs have typical views only. Their clock to read data is 218 ps in those views, 240 ps
with the 10% derate that they take, and 305 to 327 ps if the macro is as much slower at SS as
the kit's cells (1.4 to 1.5 times). SRAM paths from the main clock therefore keep at least
80 ps of slack, and paths through them are estimates. The ring node's table writes are
crossings and keep the crossing bound of one main period without clock latency instead.
The engine repairs setup to 10 ps, because its timing view turns the worst inner path into
the minimum period of its clk pin, which the top checks against the period.

The top's ports are bs_* 330 ps (input, and output for bs_ready), dac_* 260 ps output with
flops beside the pins, and ring_* 2.5 ns. The engine's port budgets are the project's own.
They start from about 60% of the period outside the engine and are derived from the top
floorplan's distances (see the integration notes).


Size
====

The stitching filter's tap count sets the size, since the filter has 8 x TAPS multiplies.
TAPS may be 2 to 6 and is planned at 5. The estimates are about 38,000 cells per engine and
32,000 at the top, 336,000 in all. Throughput does not depend on TAPS.

TAPS is set from the first synthesis of each level, counted by unit with timing-driven
mapping in, as recorded in runs/. Only the engine's back end (``u_backend``, with the
filter, the tail and the quantizers) grows with TAPS. With F the back end's cells per tap and
E the engine's count at the synthesized value T0::

    engine(T) = E + (T - T0) * F
    total(T)  = 8 * engine(T) + top

where top is the top level's count without the engines. TAPS is the value from 2 to 6 whose
total comes nearest 336,000. If the design is still off with TAPS set, the planned size is
corrected to total(TAPS), and the engine outline follows from that netlist. If an engine at
TAPS = 2 is still larger than one sign-off level can take on this machine (about 110,000
synthesized cells), TAPS may go below 2. The locked cell ceilings are twice the estimates,
76,000 per engine and 64,000 at the top.

Trial syntheses of single units came to the counts below. Both versions of the transform
were synthesized alone with the project's synthesis script at the same constraints. Each
count is a unit alone, and the first synthesis of its level replaces it.

.. list-table::
   :header-rows: 1
   :widths: 60 10 15

   * - unit
     - TAPS
     - cells
   * - transform, first version (fifteen general twiddle multipliers with 16-bit constants)
     -
     - 82,768
   * - transform, revision 2 (eleven general twiddle multipliers with 12-bit constants)
     -
     - 54,198
   * - back end
     - 2
     - 9,757
   * - back end
     - 5
     - 23,651
   * - top, engines as black boxes
     - 5
     - 23,823

The back end gives F = (23,651 - 9,757) / 3, about 4,630 cells a tap. The transform and
the back end at TAPS = 2 already come to 63,955 cells, well above the engine estimate.

The first synthesis of the engine at T0 = 5 gave E = 84,771 cells, and the top 23,851, so
total(5) is about 702,000 and total(2) about 596,000. TAPS is therefore 2, the nearest to
336,000, and the planned size is corrected to about 596,000 cells. The engine synthesized at
TAPS = 2 to 71,497 cells (run taps-2), inside the locked ceiling, and its outline at 62%
starting utilization is 151.2 x 151.2 um. The cause of the difference from the estimate is
the transform, whose eleven general twiddle multipliers and 14,157 flops (the pairing double
buffer and the lane delay lines) alone exceed the plan's estimate of a whole engine.


Late change
===========

After sign-off the output quantizer changes to round-to-nearest with symmetric saturation,
``q = (y + 4096) >> 13`` saturated to [-511, 511], for the samples and the tail alike. A sum
halfway between two outputs (a tie) rounds up, so y = 4096 gives 1 and y = -4096 gives 0.
The change is made as an ECO on the signed-off engine's database with outline and pins
unchanged, followed by reassembly of the block and a new flat timing run. The frozen RTL
keeps the signed-off rule, and the new one exists only in the patched copy that the ECO is
built from.

The engine has no spare cells. Its first layout placed none, and the signed-off database
holds only logic, taps and fill. The patch therefore places new cells in the fill beside
the quantizers. Truncation never reads bit 12 of a filter sum, and synthesis left that bit
without a register. Rounding reads it, so the patch adds one flop for bit 12 in each of the
eight lanes and in the tail, and each joins the scan chain of its neighbour.

Mean error
----------

The error of one output is e = q - y / 8192 in output LSBs, taken over the samples that
round-to-nearest does not saturate (-511.5 x 8192 <= y < 511.5 x 8192). Truncation gives
e in (-1, 0], with a mean near -0.5 LSB, which is the offset that the lab reports.
Round-to-nearest gives e in (-0.5, 0.5]. When the fractions of y are spread evenly over
their grid, the errors of the fractions f and 1 - f cancel, and only the ties are left, each
+0.5 LSB. With a share p of ties the mean error is p / 2.

The grid of y is set by the largest power of two that divides every coefficient. The
pass-through set (h[0] = 1024) gives the coarsest grid of the vectors, eight fractions and
p = 1/8, while a set with an odd coefficient gives p = 1/8192. The tie bias is therefore at
most 1/16 LSB. The rest of the error has a standard deviation of at most 1 / sqrt(12), about
0.29 LSB, for a single sample, and we allow four standard deviations of the mean over N
samples. The
mean error must then satisfy::

    |mean(e)| <= 1/16 + 1.2 / sqrt(N) LSB

This is 0.081 LSB for the bench's rounding run (about 4,000 samples) and 0.067 LSB over all
vectors (about 83,000 samples), against the 0.5 LSB of truncation. The bench's rounding run
drives the pass-through set for ties and the hot set for saturation. It holds every sample
and tail to the rule against the model's filter sum, and fails without a tie of each sign,
without saturation at each bound, or with a mean error outside this bound.
