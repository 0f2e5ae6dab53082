Flow timing against sign-off on release 1.1
===========================================

The flow's ECO stage times the routed database on its own extraction, and on the 1.1 database it
reads +5.1 ps of worst setup slack at SS, where sign-off reads +27.8 ps (and +8.6 ps of hold at FF).
This record compares the two endpoint by endpoint, so that the repair margins of release 1.2 can
come from a measured offset.

Both sides time the same database, base_1.1/6_final.odb of the release run of cfbb8c0 (run 16 of the
runs table). The flow's side is scripts/timing_compare.tcl, which sets up the timer as flow/eco.tcl
and the ECO of ``make eco-idle`` do: the flow's libraries at SS and FF, constraints/txbf_flow.sdc with
propagated clocks, the platform's RC settings and ``extract_parasitics -for_timing`` with the
platform's extraction rules. It reproduces the ECO stage's +5.1 ps on u_tri.sigma_sat_q and its
+10.2 ps of hold at FF, and the flow's written base_1.1/6_final.spef gives the same slacks. Sign-off's
side is its own endpoint list of the same run, the slack lines of
build/signoff/txbf_1.1/timing/func/SS/sta.tsv (setup) and func/FF/sta.tsv (hold), from its SPEF
files and the func SDC. The commands, with ``RELEASE_BUILD`` naming that run's build folder, were::

   make timing-compare ANALYSIS_BUILD=$RELEASE_BUILD
   python3 scripts/spef_totals.py $RELEASE_BUILD/flow/results/asap7/txbf/base_1.1/6_final.spef \
     $RELEASE_BUILD/signoff/txbf_1.1/parasitics/SS.spef

The target also times the database twice more in the flow's timer on sign-off's SPEF files, once
with the flow's SDC and once with the func SDC. scripts/timing_compare.py made the tables. All 52,968
endpoints of each check are matched by pin name. The offset is sign-off's slack less the flow's.

Setup at SS
-----------

The twenty worst endpoints by sign-off's slack, in ps. The last column is the flow's timer on
sign-off's SPEF files.

================================================ ====== ======== ====== ===============
Endpoint                                         Flow   Sign-off Offset Flow, sign-off
                                                                        SPEF
================================================ ====== ======== ====== ===============
u_coef.s7_mqh_lo_q[20]$_DFF_P_/D                 +20.8  +27.8    +6.9   +27.2
u_tri.sigma_sat_q$_DFF_P_/D                      +5.1   +28.0    +22.9  +27.3
g_lane[0].u_lane.pipe_m1_ri_hi_q[26]$_DFF_P_/D   +23.7  +32.4    +8.7   +32.3
g_lane[0].u_lane.pipe_m1_ri_hi_q[25]$_DFF_P_/D   +26.3  +35.1    +8.8   +35.0
u_csr.streams[3]$_DFF_P_/D                       +22.1  +36.0    +13.9  +35.5
g_lane[0].u_lane.pipe_acc_im_q[34]$_DFF_P_/D     +27.1  +36.1    +8.9   +35.7
u_coef.s7_mqh_lo_q[25]$_DFF_P_/D                 +31.5  +37.2    +5.8   +36.7
u_recon.g_lane[3].hi_re[13]$_DFF_P_/D            +28.7  +37.9    +9.2   +38.0
u_recon.g_lane[0].hi_re[18]$_DFF_P_/D            +31.2  +38.3    +7.0   +38.1
u_coef.s7_mqh_lo_q[21]$_DFF_P_/D                 +32.1  +38.4    +6.3   +37.9
u_recon.g_lane[3].hi_im[18]$_DFF_P_/D            +30.7  +38.7    +8.0   +38.8
u_coef.s7_mqh_hi_q[25]$_DFF_P_/D                 +31.6  +39.3    +7.6   +39.2
g_lane[0].u_lane.pipe_acc_re_q[39]$_DFF_P_/D     +29.6  +39.6    +9.9   +39.1
u_recon.g_lane[1].hi_im[22]$_DFF_P_/D            +32.0  +39.7    +7.6   +39.7
u_coef.s7_mqh_lo_q[26]$_DFF_P_/D                 +34.2  +39.8    +5.6   +39.3
u_recon.g_lane[2].hi_im[18]$_DFF_P_/D            +30.8  +40.0    +9.2   +40.0
u_recon.g_lane[1].hi_im[19]$_DFF_P_/D            +32.4  +40.2    +7.8   +40.2
u_recon.g_lane[3].lo_im[18]$_DFF_P_/D            +31.8  +40.2    +8.5   +40.2
u_csr.streams[2]$_DFF_P_/D                       +21.9  +40.6    +18.7  +35.1
u_recon.g_lane[3].hi_re[25]$_DFF_P_/D            +33.3  +40.8    +7.5   +40.9
================================================ ====== ======== ====== ===============

Hold at FF
----------

================================================ ====== ======== ====== ===============
Endpoint                                         Flow   Sign-off Offset Flow, sign-off
                                                                        SPEF
================================================ ====== ======== ====== ===============
u_csr.waiting_index[9]$_DFFE_PP_/D               +10.2  +8.6     -1.6   +10.1
u_csr.waiting_index[8]$_DFFE_PP_/D               +10.7  +9.1     -1.7   +10.5
u_csr.waiting_index[5]$_DFFE_PP_/D               +10.8  +9.1     -1.7   +10.7
u_csr.waiting_index[4]$_DFFE_PP_/D               +10.9  +9.2     -1.8   +10.7
u_csr.waiting_data[4]$_DFFE_PP_/D                +11.0  +9.4     -1.6   +10.9
u_csr.waiting_data[2]$_DFFE_PP_/D                +11.0  +9.6     -1.5   +11.1
u_stack.g_bank[0].we_q$_DFF_P_/SI                +10.0  +9.6     -0.4   +9.6
u_csr.waiting_data[6]$_DFFE_PP_/D                +11.3  +9.7     -1.6   +11.3
u_recon.g_lane[2].phi[12][2]$_DFF_P_/SI          +9.8   +9.7     -0.1   +9.7
u_csr.waiting_data[0]$_DFFE_PP_/D                +11.6  +9.9     -1.7   +11.5
u_out.skid_data_q[0][119]$_DFFE_PP_/SI           +10.4  +9.9     -0.5   +9.9
u_ingest.scale_m[59]$_DFFE_PP_/SI                +10.9  +9.9     -1.0   +9.9
u_opnd.chan_im_q[0][63]$_DFFE_PP_/SI             +10.7  +10.0    -0.8   +10.0
u_opnd.chan_re_q[4][61]$_DFFE_PP_/SI             +10.7  +10.0    -0.7   +10.0
u_opnd.chan_re_q[1][101]$_DFFE_PP_/SI            +10.5  +10.0    -0.6   +10.0
u_out.skid_data_q[3][160]$_DFFE_PP_/SI           +10.4  +10.0    -0.5   +10.0
u_ingest.scale_m[20]$_DFFE_PP_/SI                +10.6  +10.0    -0.5   +10.0
u_opnd.chan_im_q[3][18]$_DFFE_PP_/SI             +10.4  +10.0    -0.4   +10.0
u_opnd.chan_re_q[2][119]$_DFFE_PP_/SI            +10.2  +10.0    -0.1   +10.0
u_out.skid_data_q[0][23]$_DFFE_PP_/SI            +10.4  +10.1    -0.4   +10.1
================================================ ====== ======== ====== ===============

Offset
------

Sign-off's slack less the flow's, in ps:

============================ ========= ====== ======= ================= ==============
Endpoints                    Check     Mean   Std dev Range             On sign-off SPEF
============================ ========= ====== ======= ================= ==============
worst 20 by sign-off         SS setup  +9.4   4.2     +5.6 to +22.9     +0.5 (1.2)
worst 20 by the flow         SS setup  +13.3  3.7     +6.9 to +22.9     +2.9 (2.3)
worst 1,000 by sign-off      SS setup  +10.4  4.3     -23.4 to +38.0    +1.0 (2.1)
all 52,968                   SS setup  +6.3   7.5     -24.1 to +56.9    +0.4 (3.0)
worst 20 by sign-off         FF hold   -1.0   0.6     -1.8 to -0.1      -0.6 (0.7)
worst 20 by the flow         FF hold   -0.2   0.4     -1.6 to +0.3      -0.1 (0.3)
worst 1,000 by sign-off      FF hold   -0.4   0.3     -1.8 to +0.3      -0.0 (0.2)
all 52,968                   FF hold   -1.4   2.7     -23.3 to +22.6    +0.4 (1.6)
============================ ========= ====== ======= ================= ==============

The last column gives the mean (and standard deviation) of the offset that remains when the flow's
timer reads sign-off's SPEF files. It is the same with the flow's SDC and with the func SDC.

Near the limit the flow's setup is pessimistic by about 10 ps at SS, with a spread of about 4 ps, and
its hold is optimistic by about 0.5 ps at FF, with a spread under 1 ps. For release 1.2 this means
that a setup target of 0 ps in the flow leaves at least 5.6 ps and about 10 ps on average at sign-off,
and that the hold margin must cover up to 1.8 ps of the flow's optimism at the port paths below.

Where the offset comes from
---------------------------

Extraction accounts for nearly all of it. With sign-off's SPEF files in the flow's timer the worst
setup slack moves from +5.1 to +27.2 ps and the mean offset of the worst twenty from +9.4 to +0.5 ps.
The flow's extraction gives 242.4 pF of total net capacitance against sign-off's 222.9 pF over the
137,139 nets that both hold (8.7% more, and a median of 16% more per net), and 1.8% less summed
resistance::

   total: 242.4 and 222.9 pF, second/first 0.920, median per net 0.862
   coupling: 81.6 and 125.7 pF, second/first 1.541, median per net 1.673
   resistance: 50350280.3 and 51245038.8 ohm, second/first 1.018, median per net 1.020

Sign-off extracts with full coupling and sets the cut-layer resistances itself. The flow's SPEF
carries more of its capacitance to ground. The extra load slows the flow's data paths at SS, which
is most of the setup offset. It loads the clock trees too, and two endpoints stand well apart from the
rest, u_tri.sigma_sat_q (+22.9 ps) and u_csr.streams[2] (+18.7 ps). Their paths were not traced
net by net. One trial in a
scratch session extracted with and without the platform's RC settings, which replace the cut-layer
resistances, and read the same +5.09 ps, so via resistance does not move the flow's figure.
Derates are the same on both sides, since both read the same func SDC lines.

The hold endpoints of the CSR write ports (u_csr.waiting_index and waiting_data, from csr_awaddr
and csr_wdata) keep 1.5 to 1.8 ps of offset on sign-off's SPEF. That part is clock latency. The input
delays count from a reference register near the mean clock arrival. The flow's SDC fixes one for all
corners (u_csr.waiting_index[7] in base_1.1/6_1_fill.sdc), while sign-off picks one at each corner
(u_csr.waiting_data[1] at FF, in the reference lines of its sta.tsv). The remaining offset of a few
crossing paths on sign-off's SPEF (u_csr.streams[2], +5.5 ps) is not explained here.

Not checked
-----------

Only func was compared. Sign-off's shift mode reads the same worst hold (+8.6 ps) and was not matched
endpoint by endpoint. TT was not compared. The split of the extraction offset between the coupling
model and the ground capacitance was not made, and the per-net figures above sum resistor values
without regard to the topology of each net.
