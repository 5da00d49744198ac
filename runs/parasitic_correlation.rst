Parasitics of the flow against the sign-off's
=============================================

The flow timed both levels after routing on one extraction, made by the
router's own extractor from the kit's OpenRCX rules at their one nominal
model, and read that file at every corner. The sign-off extracts the same
layout once with OpenRCX in OpenROAD, from the same rules with the cut
resistances of the technology LEF, and writes it three times with the
capacitance scaled: 1.12 at the slow corner, 1.0 at the typical one and 0.88
at the fast one, ground and coupling alike. Resistance stays nominal. The
scale sits in the ``*C_UNIT`` line of its SPEF files, so the numbers in the
three files are equal.

The ECO of the top held a setup margin of 0.3 ns for the difference. This
record measures the difference path by path and moves the views onto the
sign-off's extraction.

Method
------

``scripts/correlate.tcl`` reads a routed level with the kit's libraries, the
top's functional constraints of sign-off (``constraints/mso_top.func.sdc``)
and one SPEF file a corner, and lists each endpoint's worst slack. It runs in
whichever timer starts it. ``scripts/correlate_table.tcl`` puts several lists
side by side against the sign-off's. All runs used the release layout of the
top (``6_final.odb`` in the router, ``6_final.def`` in OpenROAD) with the
partition's release views.

============  ==========  ============================================  ===================
reading       timer       parasitics                                    corners in session
============  ==========  ============================================  ===================
sign-off      OpenROAD    the sign-off's slow and fast SPEF files       one
before        the router  the flow's ``6_final.spef`` at both corners   slow and fast
after         the router  ``6_final_slow.spef``, ``6_final_fast.spef``  slow and fast
============  ==========  ============================================  ===================

The sign-off reading gave a worst setup slack of 0.390 ns at slow and a worst
hold slack of 0.069 ns at fast, the sign-off's own figures (0.389922 and
0.068769 ns in its ``sta.tsv``). OpenROAD's extraction in ``flow/extract.tcl``
wrote SPEF files whose nets equal the sign-off's: the typical file differs
only in its date line, and the total capacitance of the slow and fast files
agrees to 1e-7.

Cause
-----

Two more readings split the difference. OpenROAD timing the flow's own
nominal file gave the same differences as the router (mean +0.076 ns against
+0.070 ns at slow), so the timers agree. OpenROAD timing the sign-off's
nominal extraction at the slow corner gave +0.095 ns on average, and up to
+0.569 ns, so nearly all of the gap is the missing 12% of capacitance at the
slow corner. The router's extractor gives 1.8% more capacitance than OpenRCX
(664 pF against 652 pF in the top's nets) and 0.6% less resistance, which
takes back a little of it. The per-layer values of ``set_kit_rc`` serve only
the estimates before routing, and its cut resistances are the LEF's, as at
sign-off. The derates are the constraints' 5% in both.

The largest gaps are on the top's long nets into the RAMs' data inputs and on
paths with much wire, such as ``u_line_aligner.flag_ended[0]``. Among the 1,059
endpoints within 1.0 ns of zero slack at sign-off, the flow read up to 0.414 ns
more slack, and up to 4.9% of the path's arrival time.

Setup at slow, before and after
-------------------------------

================================================  ==================================================  ==========  =========  =============  ========  =============
endpoint                                          startpoint                                          signoff_ns  before_ns  difference_ns  after_ns  difference_ns
================================================  ==================================================  ==========  =========  =============  ========  =============
u_register_file.frame_count[31]/D                 u_timing_generator.frame_start/Q                    0.390       0.472      +0.082         0.390     -0.000
g_segment[0].g_ram[2].u_line_ram.read_data[55]/D  g_segment[0].g_ram[2].u_line_ram.u_sram/A_DOUT[55]  0.499       0.506      +0.007         0.498     -0.001
u_register_file.frame_count[30]/D                 u_timing_generator.frame_start/Q                    0.520       0.604      +0.084         0.520     -0.000
g_segment[0].g_ram[2].u_line_ram.read_data[59]/D  g_segment[0].g_ram[2].u_line_ram.u_sram/A_DOUT[59]  0.533       0.528      -0.004         0.531     -0.002
g_segment[0].g_ram[3].u_line_ram.read_data[16]/D  g_segment[0].g_ram[3].u_line_ram.u_sram/A_DOUT[16]  0.540       0.534      -0.006         0.532     -0.009
g_segment[1].g_ram[3].u_line_ram.read_data[24]/D  g_segment[1].g_ram[3].u_line_ram.u_sram/A_DOUT[24]  0.657       0.647      -0.009         0.655     -0.002
g_segment[2].g_ram[3].u_line_ram.read_data[50]/D  g_segment[2].g_ram[3].u_line_ram.u_sram/A_DOUT[50]  0.657       0.645      -0.012         0.656     -0.001
u_register_file.frame_count[29]/D                 u_timing_generator.frame_start/Q                    0.661       0.748      +0.087         0.661     -0.000
g_segment[2].g_ram[2].u_line_ram.read_data[44]/D  g_segment[2].g_ram[2].u_line_ram.u_sram/A_DOUT[44]  0.661       0.652      -0.009         0.661     +0.000
g_segment[2].g_ram[2].u_line_ram.read_data[43]/D  g_segment[2].g_ram[2].u_line_ram.u_sram/A_DOUT[43]  0.662       0.653      -0.009         0.662     +0.000
u_line_aligner.flag_ended[0]/D                    entry_end[0]/Q                                      0.662       0.856      +0.194         0.659     -0.003
g_segment[2].g_ram[2].u_line_ram.read_data[42]/D  g_segment[2].g_ram[2].u_line_ram.u_sram/A_DOUT[42]  0.663       0.655      -0.009         0.664     +0.000
g_segment[2].g_ram[2].u_line_ram.read_data[41]/D  g_segment[2].g_ram[2].u_line_ram.u_sram/A_DOUT[41]  0.664       0.654      -0.009         0.664     +0.000
g_segment[2].g_ram[3].u_line_ram.read_data[51]/D  g_segment[2].g_ram[3].u_line_ram.u_sram/A_DOUT[51]  0.666       0.654      -0.012         0.666     +0.000
g_segment[2].g_ram[2].u_line_ram.read_data[53]/D  g_segment[2].g_ram[2].u_line_ram.u_sram/A_DOUT[53]  0.666       0.658      -0.008         0.667     +0.000
g_segment[2].g_ram[2].u_line_ram.read_data[50]/D  g_segment[2].g_ram[2].u_line_ram.u_sram/A_DOUT[50]  0.667       0.658      -0.009         0.667     +0.000
g_segment[2].g_ram[2].u_line_ram.read_data[52]/D  g_segment[2].g_ram[2].u_line_ram.u_sram/A_DOUT[52]  0.668       0.659      -0.008         0.668     +0.000
g_segment[2].g_ram[2].u_line_ram.read_data[51]/D  g_segment[2].g_ram[2].u_line_ram.u_sram/A_DOUT[51]  0.669       0.660      -0.009         0.669     +0.000
g_segment[2].g_ram[2].u_line_ram.read_data[32]/D  g_segment[2].g_ram[2].u_line_ram.u_sram/A_DOUT[32]  0.670       0.661      -0.009         0.670     +0.000
g_segment[2].g_ram[2].u_line_ram.read_data[33]/D  g_segment[2].g_ram[2].u_line_ram.u_sram/A_DOUT[33]  0.670       0.661      -0.010         0.670     +0.000
================================================  ==================================================  ==========  =========  =============  ========  =============

Difference (run minus sign-off) over the endpoints that both list

======  =========  =======  ========  ============  =======  =================================================
run     endpoints  mean_ns  least_ns  least_at      most_ns  most_at
======  =========  =======  ========  ============  =======  =================================================
before  6547       +0.070   -0.156    so0_data[55]  +0.510   g_segment[0].g_ram[0].u_line_ram.u_sram/A_DIN[24]
after   6572       -0.006   -0.151    so2_data[34]  +0.009   u_seg1/ctl_enable
======  =========  =======  ========  ============  =======  =================================================

Hold at fast, before and after
------------------------------

=================================================  ===================================================  ==========  =========  =============  ========  =============
endpoint                                           startpoint                                           signoff_ns  before_ns  difference_ns  after_ns  difference_ns
=================================================  ===================================================  ==========  =========  =============  ========  =============
g_segment[2].g_ram[3].u_line_ram.u_sram/A_DIN[12]  g_segment[2].u_line_ram_select.ram_write_data[12]/Q  0.069       0.108      +0.040         0.069     +0.000
g_segment[2].g_ram[1].u_line_ram.u_sram/A_DIN[31]  g_segment[2].u_line_ram_select.ram_write_data[31]/Q  0.077       0.102      +0.024         0.077     +0.000
g_segment[3].g_ram[3].u_line_ram.u_sram/A_DIN[37]  g_segment[3].u_line_ram_select.ram_write_data[37]/Q  0.078       0.107      +0.028         0.078     +0.000
g_segment[3].g_ram[3].u_line_ram.u_sram/A_DIN[50]  g_segment[3].u_line_ram_select.ram_write_data[50]/Q  0.082       0.135      +0.053         0.082     +0.000
g_segment[3].g_ram[1].u_line_ram.u_sram/A_DIN[22]  g_segment[3].u_line_ram_select.ram_write_data[22]/Q  0.082       0.124      +0.042         0.082     +0.000
g_segment[3].g_ram[1].u_line_ram.u_sram/A_DIN[34]  g_segment[3].u_line_ram_select.ram_write_data[34]/Q  0.084       0.127      +0.043         0.084     -0.000
g_segment[3].g_ram[3].u_line_ram.u_sram/A_DIN[44]  g_segment[3].u_line_ram_select.ram_write_data[44]/Q  0.084       0.117      +0.033         0.084     +0.000
g_segment[3].g_ram[1].u_line_ram.u_sram/A_DIN[50]  g_segment[3].u_line_ram_select.ram_write_data[50]/Q  0.084       0.129      +0.044         0.085     +0.000
g_segment[3].g_ram[1].u_line_ram.u_sram/A_DIN[36]  g_segment[3].u_line_ram_select.ram_write_data[36]/Q  0.088       0.121      +0.033         0.088     +0.000
g_segment[3].g_ram[3].u_line_ram.u_sram/A_DIN[30]  g_segment[3].u_line_ram_select.ram_write_data[30]/Q  0.089       0.103      +0.015         0.089     +0.000
g_segment[0].g_ram[2].u_line_ram.u_sram/A_ADDR[6]  g_segment[0].u_line_ram_select.ram_address[24]/Q     0.089       0.102      +0.012         0.090     +0.000
g_segment[3].g_ram[3].u_line_ram.u_sram/A_DIN[8]   g_segment[3].u_line_ram_select.ram_write_data[8]/Q   0.090       0.107      +0.017         0.090     +0.000
g_segment[3].g_ram[1].u_line_ram.u_sram/A_DIN[51]  g_segment[3].u_line_ram_select.ram_write_data[51]/Q  0.090       0.131      +0.041         0.090     +0.000
g_segment[3].g_ram[1].u_line_ram.u_sram/A_DIN[60]  g_segment[3].u_line_ram_select.ram_write_data[60]/Q  0.090       0.104      +0.014         0.090     +0.000
g_segment[3].g_ram[3].u_line_ram.u_sram/A_DIN[0]   g_segment[3].u_line_ram_select.ram_write_data[0]/Q   0.092       0.104      +0.013         0.092     +0.000
g_segment[3].g_ram[3].u_line_ram.u_sram/A_DIN[6]   g_segment[3].u_line_ram_select.ram_write_data[6]/Q   0.092       0.128      +0.036         0.092     -0.000
g_segment[1].g_ram[1].u_line_ram.u_sram/A_DIN[33]  g_segment[1].u_line_ram_select.ram_write_data[33]/Q  0.093       0.139      +0.046         0.094     +0.000
g_segment[3].g_ram[1].u_line_ram.u_sram/A_DIN[35]  g_segment[3].u_line_ram_select.ram_write_data[35]/Q  0.094       0.127      +0.033         0.094     +0.000
g_segment[0].g_ram[2].u_line_ram.u_sram/A_ADDR[5]  g_segment[0].u_line_ram_select.ram_address[23]/Q     0.094       0.108      +0.014         0.094     +0.000
g_segment[3].g_ram[3].u_line_ram.u_sram/A_DIN[7]   g_segment[3].u_line_ram_select.ram_write_data[7]/Q   0.094       0.129      +0.035         0.094     +0.000
=================================================  ===================================================  ==========  =========  =============  ========  =============

Difference (run minus sign-off) over the endpoints that both list

======  =========  =======  ========  ==========================================  =======  ==========================================
run     endpoints  mean_ns  least_ns  least_at                                    most_ns  most_at
======  =========  =======  ========  ==========================================  =======  ==========================================
before  6465       +0.015   -0.035    u_register_file.u_request_sync.sync_meta/D  +0.066   u_axi_slave.axi_rdata[15]/D
after   6516       +0.000   -0.013    axi_rdata[11]                               +0.004   u_register_file.u_request_sync.sync_meta/D
======  =========  =======  ========  ==========================================  =======  ==========================================

After the change, setup at slow reads at most 9 ps more slack than sign-off
and hold at fast at most 4 ps more. The largest difference the other way is
-0.151 ns at the scanout output ``so2_data[34]``, where the router reads
less slack than OpenROAD on the same parasitics. That is on the safe side and
was not pursued. With only the slow corner loaded it was -0.119 ns, so part of
it comes from timing both corners in one session.

The change
----------

``flow/extract.tcl`` extracts each finished level in OpenROAD as the sign-off
does and writes ``6_final_slow.spef``, ``6_final_typ.spef`` and
``6_final_fast.spef`` (OpenRCX's ``adjust_rc`` scales the capacitance). The
Makefile runs it after the final stage, and ``flow/views.tcl`` reads the
corner's own file. The table's after column is the router's timer on those
files.

The routed-stage report still times global-route estimates, and the ECO of
the top still repairs on the router's nominal extraction, because its repair
command extracts by itself and takes one model for every corner. The margin
below therefore depends on whether the ECO moves to per-corner parasitics.

ECO margin
----------

With the per-corner files, the measured gap is 9 ps at most at slow. A setup
margin of 0.01 ns covers it. While the ECO repairs on the nominal extraction,
the gap on paths within 1.0 ns of zero slack reaches 0.414 ns, so the present
0.3 ns does not cover the worst wire-heavy path, and a margin of 0.42 ns would
be needed for that reading.

The ECO stays on the nominal extraction, since its repair takes one model,
so the top's setup margin is now 0.42 ns. The hold margin stays 0.1 ns,
because the measured hold gap is 66 ps on the nominal file. The partition
keeps 0.1 ns, with more than 1.6 ns of setup slack at sign-off.

What was not checked
--------------------

* The partition was not correlated path by path. Its SPEF files match the
  sign-off's in the same way.
* No ECO was run again with per-corner parasitics or a new margin, and routing
  was not rerun.
* The shift mode was not correlated.
