run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
trial-reset-4ns,RTL before 9436bd0 with a stand-in tap writer,3_place,-2.470,-4.312,-0.535,0.0987,not routed,1635999 (global placement),2026-12-23-reset-bound.rst
trial-reset-period,RTL before 9436bd0 with a stand-in tap writer,3_place,0.721,0.000,-0.535,0.0987,not routed,1635999 (global placement),2026-12-23-reset-bound.rst
kp-gated-gp,9436bd0,3_3_place_gp,1.028,0.000,-0.547,0.0986,not routed,1587031,2026-12-23-first-placement.rst
kp-gated-dp,9436bd0,3_place,1.050,0.000,-0.553,0.0986,not routed,1591412,2026-12-23-first-placement.rst
route-tree60,9436bd0,6_final (sign-off timing only),0.968,0.000,0.045,0,0 router,1618140,2026-12-23-first-route.rst
route-memory-clocks,9436bd0,6_final (whole sign-off),1.117,0.000,0.052,0,0 router; 0 sign-off (3878 M2.b and 388 NW.b1 kit markers on memory seams),1618977,2026-12-24-first-signoff.rst
trial-tree120,9436bd0,4_cts (placed wires),1.015,0.000,0.100,not routed,not routed,1612006,2026-12-24-first-signoff.rst
trial-tree200,9436bd0,6_final (sign-off timing only),1.112,0.000,0.048,0,0 router,1613955,2026-12-24-first-signoff.rst
trial-sync-diodes,9436bd0 with kept synchronizer,6_final (crossings and antenna only),1.21 (router's),0.000,0.100 (router's),0,0 router,1633759,2026-12-24-first-signoff.rst
route-seams-tree200,9436bd0,6_final (whole sign-off),1.125,0.000,0.011,0,0 router; 0 sign-off; 0 kit markers,1634900,2026-12-24-first-signoff.rst
trial-hold-margin-0.15,9436bd0,6_final (sign-off timing only),0.725,0.000,0.028,0,0 router,1641836,2026-12-24-first-signoff.rst
route-seams-tree200-bench,9436bd0,6_final (whole sign-off; SIGNOFF PASS),1.125,0.000,0.011,0,0 router; 0 sign-off; 0 kit markers,1634900,2026-12-24-first-signoff.rst
freeze-signoff,9436bd0,6_final (whole sign-off; SIGNOFF PASS at 5227587),1.125,0.000,0.011,0,0 router; 0 sign-off,1634900,2026-12-24-freeze-signoff.rst
ir-feed-study,9436bd0,6_final at 5227587 (power and ir only; six feed cases),1.125,0.000,0.011,0,0 router; 0 sign-off,1634900,2026-12-24-ir-feed-study.rst
trial-eco-fill-out,9436bd0,6_1_fill (decap; ECO round undone on DPL-0002),1.160 (router's),0.000,0.020 (router's),0,0 router,1634900,2026-12-24-eco-decap.rst
trial-eco-margin-0.04,9436bd0,6_final (decap and ECO; sign-off layout and timing checks),1.115,0.000,0.036,0,0 router; 0 sign-off routing,1635635,2026-12-24-eco-decap.rst
no-eco-75784bc,9436bd0,6_final without the ECO stage (sign-off timing),0.696,0.000,0.036,0,0 router,1634973,2026-12-24-eco-decap.rst
rehearsal-75784bc,9436bd0,6_final (decap and ECO; whole sign-off; SIGNOFF PASS),0.698,0.000,0.093,0,0 router; 0 sign-off,1636878,2026-12-24-eco-decap.rst
release-1.0,9436bd0,6_final at aeffa8e (whole sign-off and release bars; SIGNOFF PASS),0.698,0.000,0.093,0,0 router; 0 sign-off,1636878,2026-12-24-release-1.0.rst
ir-feed-study-release,9436bd0,6_final at aeffa8e (power and ir only; six feed cases),0.698,0.000,0.093,0,0 router; 0 sign-off,1636878,2026-12-24-ir-feed-study.rst
reset-tree,9436bd0,"6_final at 7cd9e01 with the reset tree (sign-off parasitics, corners, slack; electrical, routing and logic checks alone)",1.157,0.000,0.087,0,0 router; routing check passed,1651743,2026-12-24-reset-tree.rst
pin-access-trial,9436bd0,6_final at aeffa8e (hand-off LEF cut and top-level pin-access trial),0.698,0.000,0.093,0,0 router; 0 sign-off,1636878,2026-12-24-pin-access.rst
clock-slew-21ca82c,9436bd0,6_final (slack electrical clocks routing antenna only; make clock-slew passes),1.104,0.000,0.079,8 tracks on 7 edges after global route (release 1.0: 12),0 router; sign-off DRC not run,1661234,2026-12-24-clock-slew.rst
spares-d5f1c2a,9436bd0,6_final with 79 spare groups (sign-off subset: logic timing and layout),1.124,0.000,0.092,0,0 router,1659645,2026-12-24-spare-cells.rst
integration-64e238b,9436bd0,6_final at 64e238b (parasitics corners slack electrical; clock-slew check fails: 8 pins over 0.150 ns),1.097,0.000,0.089,not judged,0 router; DRC not run,1668051,2026-12-24-release-1.1-integration.rst
eco-slew-0.142,9436bd0,6_final with the ECO stage's clock-slew round at 0.142 ns (parasitics corners slack electrical; clock-slew check fails: 2 pins at 0.153 ns),1.097,0.000,0.093,not judged,0 router; DRC not run,1668254,2026-12-24-release-1.1.rst
eco-slew-0.133,9436bd0,6_final with the ECO stage's clock-slew round at 0.133 ns (parasitics corners slack electrical; clock-slew check passes at 0.145 ns),1.097,0.000,0.093,not judged,0 router; DRC not run,1668254,2026-12-24-release-1.1.rst
release-1.1-14dacf8,9436bd0,6_final (make signoff: SIGNOFF PASS; hand-off Liberty check fails at slow; --release SIGNOFF PASS),1.097,0.000,0.093,0,0 router; 0 sign-off,1668254,2026-12-24-release-1.1.rst
eco-untapped,9436bd0 with eco/rtl.patch,6_final of the ECO variant (new loads on existing nets without taps; electrical fails: 6 pins to 0.908 ns on _16848_),1.097,0.000,0.093,0,0 router,1668254,2026-12-24-release-1.2.rst
eco-sampled-cut,9436bd0 with eco/rtl.patch,6_final of the ECO variant (cut from sampled states alone; equiv fails on u_tap_out.saturated),1.097,0.000,0.093,0,0 router,1668254,2026-12-24-release-1.2.rst
release-1.2-b0e6149,9436bd0 with eco/rtl.patch,6_final of the ECO variant (make signoff: power and ir could not run; --release at 553d18b SIGNOFF PASS),1.096,0.000,0.093,0,0 router; 0 sign-off,1668254,2026-12-24-release-1.2.rst
trial-port-buffers,9436bd0,6_final with KP_PORT_BUFFERS=1 at 46c3cbf (partial sign-off: parasitics corners slack electrical clocks pass; hand-off Liberty slow 7.26 ps),1.058,0.000,0.047,18 tracks at global route (release 1.1: 21),0 router,1664304 (routed),2026-12-24-liberty-model.rst
release-1.2-0e8d189,9436bd0 with eco/rtl.patch,6_final of the ECO variant with the flag on scan chain 0 (make signoff: both SIGNOFF PASS; hand-off Liberty check fails at slow; --release SIGNOFF PASS),1.096,0.000,0.093,0,0 router; 0 sign-off,1668254,2026-12-25-release-1.2-scan.rst
start-140-release-1.2,9436bd0 with eco/rtl.patch,6_final of the ECO variant (release 1.2 at 0e8d189) timed at 7.142 ns with its sign-off extraction (make path-classes; no sign-off run; 352 of 418 failing endpoints are 512x64 reads),-0.457,-100.614,0.093,not run (release 1.2: 0),not run (release 1.2: 0 router; 0 sign-off),1668254,2026-12-25-140mhz-start.rst
trial-140-C,69ebddd with the ready gates beside the reset tree and shared cone cells left to placement,6_final (sign-off --only slack; every failing end a 512x64 capture register),-0.460,not read,0.098,not read,not run,not read,2026-12-25-140mhz-trials.rst
trial-140-J,7d472fa with the two-cycle read and the 140 MHz margins,6_final (sign-off --only slack electrical clocks pass; own clock slew 0.159 ns fails),0.450,0.000,0.070,not read,not run,not read,2026-12-25-140mhz-trials.rst
trial-140-N,7d472fa with tree wires bounded to 250 um and rst_n's buffer held at its pin,6_final (sign-off --only slack electrical clocks pass; port-net check and own clock slew 0.139 ns pass),0.198,0.000,0.067,not read,not run,not read,2026-12-25-140mhz-trials.rst
trial-140-Q,b3f2cdd (synthesis without the read's exception),6_final (sign-off --only slack electrical clocks pass; floorplan 54.22%; gated 99.10%; port-net and own clock-slew checks pass),0.150,0.000,0.071,not read,not run,not read,2026-12-25-140mhz-trials.rst
release-2.0-42533a9,42533a9 (release 1.2's function; two-cycle 512x64 read),6_final (make signoff from a clean clone: SIGNOFF PASS and every own and hand-off check passes; 115 MHz setup +1.703 ns),0.150,0.000,0.071,9 tracks at global route,0 router; 0 sign-off,1678137,2026-12-25-release-2.0.rst
trial-21-A,42533a9 (release 2.0's flow rebuilt; same DEF and GDS digests),6_final (sign-off --only slack electrical clocks pass; kit views -0.161 ns; no decap in the final DEF),0.150,0.000,0.071,not read,not run,not read,2026-12-25-release-2.1-trials.rst
trial-21-F,42533a9 with the kit's views at slow in the flow and a 0.25 ns skew limit,6_final (sign-off --only slack electrical clocks pass; kit views +0.286 ns; hold below 0.04 ns on a memory input),0.476,0.000,0.037,not read,not run,not read,2026-12-25-release-2.1-trials.rst
trial-21-K,F with the memory clocks' wider search,6_final (sign-off --only slack electrical clocks pass; own clock slew 0.151 ns fails),0.356,0.000,0.047,not read,not run,not read,2026-12-25-release-2.1-trials.rst
trial-21-P,the release 2.1 settings (tree wires 300 um; 2150 pF of decap by the charge map),6_final (sign-off --only slack electrical clocks drc lvs pass; kit views +0.363 ns; own clock slew 0.136 ns),0.477,0.000,0.046,not read,0 sign-off,not read,2026-12-25-release-2.1-trials.rst
release-2.1-1f046df,1f046df (release 2.0's RTL; new layout),6_final (make signoff from a clean clone: SIGNOFF PASS and every own and hand-off check passes; kit views +0.363 ns; 115 MHz setup +2.031 ns; droop 188 mV open),0.477,0.000,0.046,11 tracks at global route,0 router; 0 sign-off,1676119,2026-12-25-release-2.1.rst
trial-22-a,ebd8dbe's RTL with the flow's droop derate at 1.18 on data cells,6_final (sign-off --only slack electrical clocks pass; droop timing with 48 mV on every instance +0.232 ns),0.412,0.000,0.073,not read,not run,1688029,2026-12-25-release-2.2.rst
trial-22-b,flow droop derate 1.24,3_place (stopped: the 256x32 reads at -0.504 ns in placement repair),-0.504,-82.1,not read,not read,not run,not read,2026-12-25-release-2.2.rst
trial-22-c,flow droop derate 1.20 and clock drivers kept off rail ends (the release settings),6_final (sign-off --only slack electrical clocks pass; kit views +0.310 ns; droop timing +0.135 ns),0.413,0.000,0.063,100 tracks at global route,not run,1685808,2026-12-25-release-2.2.rst
release-2.2-ebd8dbe,ebd8dbe (release 2.0's RTL; new layout equal to trial-22-c),6_final (make signoff from a clean clone: SIGNOFF PASS at 140 and 115 MHz; every own and hand-off check passes but the drop check with the LEF's figures at 41.2 mV; rerun at d6d5afd 27.7 mV and droop timing +0.135 ns pass),0.413,0.000,0.063,100 tracks at global route,0 router; 0 sign-off,1685808,2026-12-25-release-2.2.rst
trial-23-a,release 2.2 (a2da908) with the flow's droop derate at 1.00,6_final (flow's own extraction; derated setup -0.763 ns; 1077 tree cells),0.438,0.000,0.071,11 tracks at global route,0 router,1675450,2026-12-25-release-2.3-clock-tree.rst
trial-23-b,release 2.2 without the rail-end rule,6_final (flow's own extraction; 1260 tree cells),0.286,0.000,0.078,168 tracks at global route,0 router,1684110,2026-12-25-release-2.3-clock-tree.rst
trial-23-c,release 2.2 with the derate applied from the tree on,6_final (flow's own extraction; derated setup -0.199 ns; 1077 tree cells),0.354,0.000,0.063,81 tracks at global route,0 router,1687720,2026-12-25-release-2.3-clock-tree.rst
trial-23-d,release 2.2 placed at a derate of 1.10 and 1.20 from the tree on,6_final (flow's own extraction; 1365 tree cells),0.319,0.000,0.051,110 tracks at global route,0 router,1694590,2026-12-25-release-2.3-clock-tree.rst
trial-23-n,release 2.2 with twice the spacing on every layer for the tree above its leaves,6_final (flow's own extraction; tree coupling 2744 fF),0.223,0.000,0.075,134 tracks at global route,0 router,1686300,2026-12-25-release-2.3-clock-tree.rst
trial-23-n2,release 2.2 with the clock tree rule of d2e79c0,6_final (flow's own extraction; tree coupling 2070 fF),0.222,0.000,0.074,129 tracks at global route,0 router,1685180,2026-12-25-release-2.3-clock-tree.rst
trial-23-e,d2e79c0 without the clock tree rule,6_final (flow's own extraction; derated setup -0.205 ns; tree coupling 2539 fF),0.274,0.000,0.071,27 tracks at global route,0 router,1687430,2026-12-25-release-2.3-clock-tree.rst
trial-23-f,d2e79c0 (derate from the tree on; clock tree rule),6_final (sign-off --only timing pass; droop timing with its own drops +0.147 ns; worst drop 22.4 mV; tree coupling 1611 fF),0.353,0.000,0.050,30 tracks at global route,0 router,1689110,2026-12-25-release-2.3-clock-tree.rst
trial-23-h7h,8c98896 (hold padded in the ECO at the crosstalk bound),6_final (sign-off --only timing pass; crosstalk bound hold +0.0504 setup +0.3036; 236 hold buffers; decap 2133.8 pF),0.352,0.000,0.059,30 tracks at global route,0 router,1691613,2026-12-25-release-2.3-crosstalk-hold.rst
trial-23-grid-a,t23f with each rail-to-strap via stack 1 x 29 over 12 um of rail centred on its strap,6_final (flow's own derated timing; not signed off; rejected on routing),-0.203,-20.125,0.078,982 tracks at global route (603 left),1 router (0 after the ECO),1689590,2026-12-25-release-2.3-grid.rst
trial-23-grid-b,7b63893 (each stack 1 x 29 over 12 um of rail between the VDD and VSS straps; TopVia1 2 x 4),6_final (sign-off --only timing and grid/ir/routing/drc pass; drop at fast 28.83 mV on t23f's cells),0.347,0.000,0.041,540 tracks at global route (270 left),0 router,1690540,2026-12-25-release-2.3-grid.rst
trial-23-grid-c,t23f with each stack over 8 um between the straps (Via3 and Via4 2 x 17),6_final (flow's own derated timing; drop at fast 30.99 mV on t23f's cells),-0.270,-22.334,0.046,635 tracks at global route (341 left),0 router,1689280,2026-12-25-release-2.3-grid.rst
trial-23-grid-d,t23f with each stack 1 x 19 over 8 um between the straps,6_final (sign-off --only timing: hold under the 0.04 ns margin; drop at fast 34.72 mV on t23f's cells),0.395,0.000,0.026,192 tracks at global route (137 left),0 router,1686650,2026-12-25-release-2.3-grid.rst
trial-23-c2,623b3bf (ECO bound pass split and twice; no grid change),"6_final (sign-off --only timing: electrical fails, 6 pins over 0.71 ns at slow; crosstalk bound setup +0.1370 hold +0.0549)",0.370,0.000,0.090,31 tracks at global route (29 left),0 router,1696885,2026-12-25-release-2.3-candidate.rst
trial-23-c6,569cc1c less the slew aim (existing cells keep footprint and place),"6_final (sign-off --only timing: electrical fails, 2 pins 1 ps over 0.71 ns at slow)",0.368,0.000,0.087,31 tracks at global route (29 left),0 router,1697308,2026-12-25-release-2.3-candidate.rst
trial-23-c8,44b83b4 (c6 with the slew aim and the grid's long via stacks),"6_final (sign-off --only timing 8 of 8 and grid, ir, routing, antenna pass; crosstalk bound setup +0.0995 hold +0.0430)",0.373,0.000,0.092,434 tracks at global route (310 left),0 router,1698874,2026-12-25-release-2.3-candidate.rst
trial-23-r6,0555d4a (c8's flow with the noise ECO; THREADS=6),"6_final (5_route.odb equal to c8's; sign-off --only timing 8 of 8; noise passes fast, fast_cmax and slow)",0.372,0.000,0.093,as c8 (same routed database),0 router,1698979,2026-12-26-release-2.3.rst
release-2.3-first,0555d4a,"make signoff stopped after its 140 MHz sign-off passed (29 checks): crosstalk ran before the 115 MHz report existed",0.372,0.000,0.093,as c8,0,1698979,2026-12-26-release-2.3.rst
release-2.3,8ab1992,"make signoff: both grades SIGNOFF PASS, --release SIGNOFF PASS (30); own steps: droop-timing and droop-crosstalk open, noise-bad failed to fail",0.372,0.000,0.093,as c8,0,1698979,2026-12-26-release-2.3.rst
trial-23-d1,8ab1992 flow with 0.25 ns more setup uncertainty in the flow,"6_final (sign-off --only timing; droop -0.199 ns with OCV credit)",0.299,0.000,0.069,not read,0 router,1700804,2026-12-26-release-2.3.rst
trial-23-d2,8ab1992 flow with 0.35 ns more input budget in the flow,"6_final (sign-off --only timing; droop -0.076 ns with OCV credit; noise fails without its own table)",0.482,0.000,0.073,not read,0 router,1694510,2026-12-26-release-2.3.rst
trial-23-d5,1366017 (d2 with the wider memory clock search and d4's noise table),"6_final (sign-off --only timing; noise and crosstalk pass; droop -0.030 ns, -0.331 ns with crosstalk)",0.598,0.000,0.091,not read,0 router,1698672,2026-12-26-release-2.3.rst
main-e893204,e893204 (release 2.0's RTL; the flow of trial d5),"6_final (make signoff from a clean clone: SIGNOFF PASS at 140 and 115 MHz, --release SIGNOFF PASS (30); own steps: drop 40.22 mV, port-buffers-check, crosstalk-bad and em-bad failed; droop-crosstalk and reset-clear open)",0.598,0.000,0.091,not read,0 router; 0 sign-off,1698672,2026-12-26-reset-clear.rst
release-2.3-rebuilt,8ab1992 rebuilt (DEF equal to the release run's),"6_final (sign-off --only slack electrical clocks at both grades; make reset-clear at e893204: soft_out_data -0.256 ns, -0.667 ns with the crosstalk bound)",0.372,0.000,0.093,not read,0 router,1698979,2026-12-26-reset-clear.rst
trial-rc-r8,e893204 with the through bus gated at its pins and r7's noise table,"6_final (sign-off --only timing: electrical fails, 7 pins over 0.71 ns at slow)",0.507,0.000,0.059,not read,0 router,not kept,2026-12-26-reset-clear.rst
trial-rc-r9,r8 with slew mended on the extracted wires in each ECO round,"6_final (sign-off --only timing passes; noise passes; reset-clear: the gates pass; crosstalk hold at the bound -0.015 ns)",0.504,0.000,0.062,not read,0 router,1697909,2026-12-26-reset-clear.rst
trial-rc-r12,r9 with a last ECO round padding register inputs under the hold margin,"6_final (sign-off --only timing: electrical fails, 1 pin at 0.712 ns)",0.502,0.000,0.052,not read,0 router,not kept,2026-12-26-reset-clear.rst
trial-rc-r13,r12 with slew mended on the padding cells' wires,"6_final (sign-off --only timing passes at both grades; crosstalk hold at the bound +0.0045 ns on memory inputs)",0.498,0.000,0.066,not read,0 router,not kept,2026-12-26-reset-clear.rst
