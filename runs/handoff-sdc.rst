Hand-off SDC that another timer reads
=====================================

Release 1.0 handed over copies of the committed constraints. They source the sign-off's
port budget helper from its installation path and take every port delay from
``at_mean_arrival``, which counts from the register nearest the mean clock arrival of the
layout being timed. A chip team's timer has neither the file nor the procedure, so the four
SDC files could not be read outside this machine.

Fix
---

``make handoff`` now writes the SDC of both levels and modes as plain SDC, from the
committed constraints and the layouts after the late change (the patched engine's
``final.def`` and the top's own). For each level and mode the committed SDC is read on the
routed DEF and its SPEF once at each corner, each session with one corner's Liberty, and
the session lists every rising-edge register's early and late clock arrival, the helper's
mean and the register that the helper names for that corner. The generator checks its own
mean against the helper's (to 0.001 ps), keeps the register whose early and late arrivals
come nearest those of each corner's own register at SS, TT and FF at once, and writes the
slow session's ``write_sdc`` output with that register as every port delay's
``-reference_pin``. Each file's header names the committed SDC and the DEF by SHA-256, and
gives the reference register's arrivals against each corner's own register and the mean.

The check reads each file into the OpenSTA binary (``sta -no_init``) with the hand-off
folder's netlist, Liberty and SPEF, and fails if the helper's procedures exist in the
session. It lists the worst path from every input port to every endpoint that it reaches
and the worst path to every output port. Every path that the sign-off's slack facts report
from or to a port must match within 1 ps. An input that the sign-off never reports, because
each of its endpoints has a worse path from elsewhere, is held to the sign-off's slack at
those endpoints less 1 ps. Every port delay must also have the clock and value of the
constraints as the sign-off read them (its ``effective.sdc``, written in ns) and a
reference pin. A path or port that the sign-off does not report, an unparsed line or a
missing file fails the check, and ``MANIFEST`` is written only after all eight comparisons
pass.

The comparison ran on copies of the release's layouts (``cp -a`` of the build folders of
run ``release``), against that run's whole sign-off runs of ``dmt_engine_eco`` and
``dmt_tx_eco``, whose slack facts are ``timing/MODE/CORNER/sta.tsv`` of each run. The
extracted SPEF of both levels equals the sign-off's extraction apart from its date line.
``make -j2 THREADS=1 handoff HANDOFF_SIGNOFF=<release build>/signoff`` ran only the
hand-off steps. The synthesis and layout tools were replaced on ``PATH`` by stubs that
refuse to run, apart from printing their versions for the content sums, so that nothing
else could have been rebuilt.

What failed on the way
----------------------

* All three corners in one session: the helper's mean at TT and FF came out 175.35 and
  139.14 ps for the engine's clk, against 178.66 and 145.51 ps in sessions of one corner
  (the sign-off's), so each corner now has a session of its own.
* Registers nearest the mean of one corner only: across the release's sinks, the
  register that the sign-off names at SS is 3.6 ps off the mean at FF at the top (clk), and
  7.2 ps in shift mode the other way round, so one register must serve every corner.
* Shift mode with the kit's Liberty as it stands: 188 port paths at SS and 296 at FF had a
  sign-off slack and none from the hand-off's SDC (``ring_in[1] (max) has a sign-off slack
  but none from the hand-off's SDC``). OpenSTA disables the clock gates' CLK to GCLK arc
  when SE is held at 1, because the arc carries ``when : "(ENA) + (!ENA * SE)"``, and
  ``report_disabled_edges`` listed ``u_icg CLK GCLK constant SE=1``. 10,459 of the engine's
  17,684 sinks read an arrival of INF. Both sessions now read the sequential Liberty with
  that condition taken off (``flow/clock_gate_liberty.py``, ten arcs a file), which is also
  how the sign-off's copies of those files differ from the kit's.
* The generator's mean check passed on those INF arrivals, since a comparison with NaN is
  false. It now refuses any arrival that is not finite.
* The register nearest the mean of the middle arrivals at every corner, and the first
  check, which took each endpoint's worst path only where it started or ended at a port:
  ``dmt_tx shift FF: ring_in[5] (min) 51.71 ps against the sign-off's 52.74 ps``. The
  register's early arrival at FF was 0.51 ps below that of FF's own register, and
  ``u_framer.address[5]/D``'s worst hold path started at ``ring_in[5]`` in our session and
  at the flop's own QN (51.94 ps) in the sign-off's. The generator now matches early and
  late arrivals, and the check compares the same port and pin.
* The layout tool ran the reference session of the engine's functional mode at SS. Its clock
  arrivals differed from OpenROAD's at every one of the 17,684 sinks, its mean came out
  237.66 ps against the sign-off's 237.70 ps, and the helper named
  ``u_transform.u_lanes.g_stage[2].u_stage.g_lane[3].u_delay.line[104]`` where the
  sign-off names ``g_lane[0].rotated_lane_imag[2]``, so the references come from OpenROAD.
* Comparing by port alone failed on ``lnk_data[11]`` and ``lnk_data[19]``, which the
  sign-off never reports (the worst path to each of their flops starts at ``lnk_valid``).
  Such inputs are now held to their endpoints' slack, and every port delay is compared with
  the sign-off's constraints (below).

Result
------

Reference registers of the main and shift clocks, with their early and late arrival at SS
and FF, and in parentheses those of the register that the helper names at that corner (ps).
The ring clock's registers come within 0.06 ps of theirs.

=============  ========  ================================================  ==============  ==============
level, mode    clock     register (clock pin)                              SS              FF
=============  ========  ================================================  ==============  ==============
dmt_engine     clk       u_transform.u_lanes.g_lane[0]                     217.84, 257.64  134.35, 156.65
func                     .rotated_lane_real[15]                            (217.81,        (134.21,
                                                                           257.60)         156.81)
dmt_engine     scan_clk  u_transform.u_buffer.g_buffer[0].g_row[0]         217.74, 258.13  133.91, 157.17
shift                    .g_group[3].g_full.points[38]                     (217.06,        (133.78,
                                                                           258.82)         157.21)
dmt_tx func    clk       u_splitter.g_link[0].u_link.g_bank[0].word[80]    466.67, 538.91  311.68, 357.46
                                                                           (466.18,        (311.82,
                                                                           539.32)         357.73)
dmt_tx shift   scan_clk  u_splitter.g_link[0].u_link.g_bank[0].word[108]   485.47, 561.54  323.58, 372.00
                                                                           (485.40,        (324.09,
                                                                           561.37)         371.57)
=============  ========  ================================================  ==============  ==============

Worst port slack from the hand-off's SDC (ours) against the sign-off's, with the largest
difference over every compared path (``build/handoff_work/sdc_check.tsv``):

===================  =====  ==============  ===================  ===================  ==========
level, mode, corner  check  ports compared  ours (ps)            sign-off (ps)        largest
                            (held)                                                    difference
===================  =====  ==============  ===================  ===================  ==========
dmt_engine func SS   setup  134 (33)        18.22 lnk_valid      18.27 lnk_valid      0.045
dmt_engine func SS   hold   163 (2)         31.31 scan_in[1]     31.28 scan_in[1]     0.027
dmt_engine func FF   setup  134 (33)        115.10 rst_n         115.10 rst_n         0.159
dmt_engine func FF   hold   164 (1)         13.99 scan_in[1]     13.86 scan_in[1]     0.138
dmt_engine shift SS  setup  132 (33)        3074.02 ring_in[5]   3073.33 ring_in[5]   0.685
dmt_engine shift SS  hold   163 (2)         31.21 scan_in[1]     30.53 scan_in[1]     0.681
dmt_engine shift FF  setup  132 (33)        3526.20 ring_in[5]   3526.16 ring_in[5]   0.046
dmt_engine shift FF  hold   164 (1)         13.55 scan_in[1]     13.42 scan_in[1]     0.137
dmt_tx func SS       setup  795 (1)         4.89 bs_data[125]    4.48 bs_data[125]    0.409
dmt_tx func SS       hold   792 (2)         86.27 bs_sof         85.78 bs_sof         0.489
dmt_tx func FF       setup  795 (1)         170.28 bs_sof        170.00 bs_sof        0.272
dmt_tx func FF       hold   791 (3)         36.16 ring_in[7]     36.13 ring_in[7]     0.138
dmt_tx shift SS      setup  839 (1)         2625.00 ring_out[2]  2624.84 ring_out[2]  0.162
dmt_tx shift SS      hold   838 (2)         60.85 scan_in[10]    60.77 scan_in[10]    0.074
dmt_tx shift FF      setup  839 (1)         3295.25 ring_out[2]  3294.82 ring_out[2]  0.430
dmt_tx shift FF      hold   838 (2)         18.16 scan_in[13]    18.67 scan_in[13]    0.513
===================  =====  ==============  ===================  ===================  ==========

All eight comparisons passed (``handoff_slacks: dmt_tx shift FF: PASS, 840 ports, 0 paths,
ports or delays over 1.0 ps or unmatched``) and the folder's ``MANIFEST`` now lists 15 files. The
differences come from the one reference register: in the engine's shift mode no register
comes nearer than 0.69 ps to SS's own register on both arrivals while also serving TT and
FF, and that shows on every port at SS.

The check on a bad input
------------------------

A copy of the engine's functional SDC in ``build/handoff_bad/`` had three changes: the
``lnk_valid`` delays lost their reference pin (a clock latency of zero in place of the
layout's), and the maximum delays of ``lnk_last`` (input) and ``smp_sof`` (output) went from
444 to 445.5 ps. ``make HANDOFF_DIR=build/handoff_bad HANDOFF_WORK=build/handoff_bad_work
-o build/handoff_bad/dmt_engine.func.sdc build/handoff_bad_work/dmt_engine.func.slow.compare``
first failed on the slacks alone::

   handoff_slacks: dmt_engine func SS: lnk_valid to u_link_rx.beat_data[3]$_DFFE_PP_/D (max) 275.86 ps against the sign-off's 18.27 ps
   handoff_slacks: dmt_engine func SS: FAIL, 167 ports, 93 paths or ports over 1.0 ps or unmatched

These were 92 paths from ``lnk_valid`` (about 257.6 ps more setup slack and 217.8 ps less
hold slack) and ``smp_sof (max) 92.12 ps against the sign-off's 93.58 ps``. The 1.5 ps on
``lnk_last`` passed, since the sign-off reports no path from ``lnk_last`` (the worst path to
each of its flops starts at ``lnk_valid``) and its paths cleared those flops' slack. The
check then gained the comparison of every port delay with the sign-off's ``effective.sdc``,
and the same copy failed on all three changes::

   handoff_slacks: dmt_engine func SS: lnk_last max input delay 445.500 ps on clk against the sign-off's 444.000 ps on clk
   handoff_slacks: dmt_engine func SS: lnk_valid max input delay has no reference pin in the hand-off's SDC
   handoff_slacks: dmt_engine func SS: lnk_valid min input delay has no reference pin in the hand-off's SDC
   handoff_slacks: dmt_engine func SS: smp_sof max output delay 445.500 ps on clk against the sign-off's 444.000 ps on clk
   handoff_slacks: dmt_engine func SS: FAIL, 167 ports, 97 paths, ports or delays over 1.0 ps or unmatched

The eight comparisons of the generated files passed again with it.

The check's session, given the committed engine SDC in place of the generated one, stopped
with ``handoff_timing: the port budget helper is loaded``. The generator refused sinks with
an INF arrival, a helper's mean 0.47 ps from its own and a
port delay without a reference pin, the comparison refused an unparsed slack, a sign-off
file cut short, an input path whose endpoint the sign-off does not report and an input held
1.5 ps below its endpoint's slack, and ``flow/clock_gate_liberty.py`` refused a Liberty file
without clock gates and one whose condition had changed (small inputs under ``/tmp``, not
kept).

One file a corner
-----------------

The release 1.0.1 build (run ``release-1.0.1``) failed this check at the top's func SS: the
one register that the generator named for all three corners arrived 572.66 ps late at SS
against 571.66 ps for the sign-off's own register, and 481 bit stream paths read 1.00 ps
tighter than the sign-off's. The register nearest the mean differs from corner to corner,
and no one register need come within 1 ps of each corner's own at once.

The generator now writes a file for each level, mode and corner
(``build/handoff/LEVEL.MODE.CORNER.sdc``, CORNER slow, typical or fast), from that corner's
session, whose ``write_sdc`` output already names that corner's register. It checks that
every port delay counts from the register that the helper names at that corner, and each
header gives that register's early and late arrival and the mean. The check reads each
corner's file with the Liberty of the same corner, and now also compares every port delay's
reference register with the sign-off's. TT is compared as well, against the sign-off's TT
port slacks.

On the release 1.0.1 build's layouts, against its whole runs of ``dmt_engine_eco`` and
``dmt_tx_eco`` (``make -j4 handoff THREADS=2`` in that build, TT compared by the same
commands run by hand before the make rule gained TT), all twelve comparisons passed::

   handoff_slacks: dmt_tx func SS: PASS, 796 ports, 0 paths, ports or delays over 1.0 ps or unmatched

===================  =====  ==============  ===================  ===================  ==========
level, mode, corner  check  ports compared  ours (ps)            sign-off (ps)        largest
                            (held)                                                    difference
===================  =====  ==============  ===================  ===================  ==========
dmt_engine func SS   setup  134 (33)        30.39 rst_n          30.39 rst_n          0.000
dmt_engine func SS   hold   165 (0)         18.47 scan_in[1]     18.47 scan_in[1]     0.000
dmt_engine func TT   setup  134 (33)        86.49 rst_n          86.49 rst_n          0.001
dmt_engine func TT   hold   165 (0)         13.20 scan_in[1]     13.20 scan_in[1]     0.000
dmt_engine func FF   setup  134 (33)        112.25 rst_n         112.25 rst_n         0.001
dmt_engine func FF   hold   165 (0)         10.68 scan_in[1]     10.68 scan_in[1]     0.000
dmt_engine shift SS  setup  132 (33)        2982.29 ring_in[6]   2982.29 ring_in[6]   0.001
dmt_engine shift SS  hold   165 (0)         19.52 scan_in[1]     19.52 scan_in[1]     0.000
dmt_engine shift TT  setup  132 (33)        3309.61 ring_in[6]   3309.61 ring_in[6]   0.001
dmt_engine shift TT  hold   165 (0)         13.29 scan_in[1]     13.29 scan_in[1]     0.000
dmt_engine shift FF  setup  132 (33)        3485.21 ring_in[6]   3485.21 ring_in[6]   0.001
dmt_engine shift FF  hold   165 (0)         9.74 scan_in[1]      9.74 scan_in[1]      0.000
dmt_tx func SS       setup  796 (0)         5.98 bs_data[67]     5.98 bs_data[67]     0.001
dmt_tx func SS       hold   793 (1)         90.33 ring_in[5]     90.33 ring_in[5]     0.001
dmt_tx func TT       setup  796 (0)         130.96 bs_valid      130.96 bs_valid      0.001
dmt_tx func TT       hold   793 (1)         56.70 ring_in[5]     56.70 ring_in[5]     0.001
dmt_tx func FF       setup  796 (0)         197.21 bs_valid      197.21 bs_valid      0.001
dmt_tx func FF       hold   793 (1)         33.30 bs_data[54]    33.30 bs_data[54]    0.000
dmt_tx shift SS      setup  840 (0)         2585.77 ring_out[0]  2585.77 ring_out[0]  0.001
dmt_tx shift SS      hold   838 (2)         60.17 scan_in[11]    60.17 scan_in[11]    0.001
dmt_tx shift TT      setup  840 (0)         3028.91 ring_out[0]  3028.91 ring_out[0]  0.001
dmt_tx shift TT      hold   837 (3)         32.25 scan_in[11]    32.25 scan_in[11]    0.001
dmt_tx shift FF      setup  840 (0)         3284.81 ring_out[0]  3284.81 ring_out[0]  0.001
dmt_tx shift FF      hold   834 (6)         15.67 scan_in[14]    15.67 scan_in[14]    0.001
===================  =====  ==============  ===================  ===================  ==========

A copy of the engine's func SS file with the first port delay's reference pin changed to the
FF register (under ``/tmp``, not kept) failed the check, and a copy of the session's body
with the same change failed the generator::

   handoff_slacks: dmt_engine func SS (bad reference): lnk_data[0] min input delay counts from u_transform.u_pair.point_real[5]$_DFF_P_/CLK, the sign-off's from u_transform.u_buffer.g_buffer[1].g_row[3].g_group[0].g_full.points[18]$_DFF_P_/CLK
   handoff_slacks: dmt_engine func SS (bad reference): FAIL, 167 ports, 1 paths, ports or delays over 1.0 ps or unmatched
   handoff_sdc: dmt_engine func SS: /tmp/hbad/body.sdc:16: reference pin u_transform.u_pair.point_real[5]$_DFF_P_/CLK, but the helper names u_transform.u_buffer.g_buffer[1].g_row[3].g_group[0].g_full.points[18]$_DFF_P_/CLK for clk

A team must read each file with the Liberty of its corner: the SS file with the FF Liberty
would count the port delays from the SS register's arrival at FF, a few ps off the FF
register's.

Not checked
-----------

* Inputs that the sign-off never reports at a path (33 at setup and up to 3 at hold on the
  engine, 1 to 3 on the top, ``lnk_data`` and ``lnk_last`` among them) have their slack held
  only to that of their endpoints. Their delays are compared with the sign-off's
  constraints, but a wrong reference register on them alone would be seen only through the
  endpoints' bound.
* No timer other than OpenSTA read the files. Register names are written as the netlist
  has them, with dots, brackets and ``$`` inside braces. OpenSTA takes them literally, and
  a timer that reads brackets in a name as a pattern needs them escaped.
* The generated files leave out the committed SDC's comments, so the reasons for the
  exceptions are in the committed files only.
* In the top's functional mode OpenSTA warns that each engine's ``rst_n`` and ``ring_rst_n``
  pin is not a valid endpoint for the ``set_max_delay`` to it (16 warnings a session). The
  committed SDC sets the same bounds, and its comment notes that the engine's views carry no
  arcs from those pins. The committed SDC was not read into ``sta`` to compare the warnings.
* Before the files were split by corner, ``make signoff`` of release 1.0.1 ran ``make
  handoff`` and it failed as above. The split files were first checked on that build
  outside ``make signoff``; the release build after them runs them inside it.
