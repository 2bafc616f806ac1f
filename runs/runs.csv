run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,commit_note
P1,mcr_slice,global placement (ideal clock; SS),35.2,0.0,-7,,,32551,6675.9,first full-size synthesis and placement at commit fcf20a6; PKEY_ENTRIES 32
P1,mcr_top,global placement (ideal clock; SS),-106.7,-11096.2,,,,25423,3646.3,first placement of the top against the placed slice abstract at commit fcf20a6
C1,mcr_slice,clock tree (SS+FF; placement estimates),15.4,0.0,-2.0,,,40124,7404.8,SRAM clocks on leaf nets and hold margin 10 ps; hold repair stopped at its buffer limit (7068); netlist of P1
C2,mcr_slice,clock tree (SS+FF; placement estimates),18.0,0.0,5.6,,,42046,7527.0,SRAM clock buffers beside the pins and hold margin 5 ps; 8980 hold buffers mostly on scan shift paths
R1,mcr_slice,detailed route (on C2),,,,0,0,,,filler step stopped on DPL-0050 (no SLVT fillers); the first figures after it were read without wires and are discarded
R2,mcr_slice,routed and extracted (SS+FF),28.9,0.0,8.0,0,0,43325,7652.7,repair on extracted wires; sign-off slack passes (30.3/7.2 ps); electrical fails port_buffers on 21 ports
C3,mcr_slice,clock tree (SS+FF; placement estimates),27.8,0.0,6.9,,,35407,6867.5,netlist with PKEY_ENTRIES 16 (b9d2778); scan chains reordered by clock leaf; 3182 hold buffers
R3,mcr_slice,routed and extracted (SS+FF),30.7,0.0,9.1,0,0,36820,6990.7,on C3
R4,mcr_slice,routed and extracted (SS+FF),33.9,0.0,9.0,0,0,36764,6991.7,23 port buffers; sign-off slack passes (32.0/8.6 ps) and electrical fails port_buffers on the 16 scan outputs (lockup latches)
R5,mcr_slice,global route (SS+FF; route estimates),28.5,0.0,5.5,0,,36025,6931.1,M2-M6; 5518 overflow tracks at the first routes and none after 5 rounds
R5,mcr_slice,routed and extracted (SS+FF),33.1,0.0,9.0,0,0,36774,6990.4,39 port buffers with the scan outputs; sign-off passes every item of slack (33.7/8.7 ps) electrical placement macros grid routing antenna and clocks but the pending rows
T1,mcr_top,global placement (ideal clock; SS),-156.1,-18565.9,,,,26124,3740.5,placed again against the routed slice's views; a region on the reference counts gave -621 ps and was dropped
T2,mcr_top,clock tree (SS+FF; placement estimates),0.0,0.0,-16.0,,,32600,4404.0,tree on the slices' insertion delay; 4514 hold buffers on the stream nets with no room for them
T3,mcr_top,clock tree (SS+FF; placement estimates),19.0,0.0,-7.7,,,32659,4407.7,stream nets kept as they are and slice clock pins set in their hold window (slices 6 and 7 later); stream ports of slices 4 to 7 miss hold at FF
T4,mcr_top,global route (stopped),,,,90892,,32659,4407.7,slice's layer reserves; overflow did not converge and the run was stopped
T5,mcr_top,global route (SS+FF; route estimates),-253.7,-76733.8,-44.6,24,,41560,5149.8,no layer reserve; clock on M2-M7 came 150 ps late; not routed further
T6,mcr_top,global route (SS+FF; route estimates),-415.5,-93633.2,-9.0,106,,38645,4906.1,clock on M5-M7; band too congested for the top's wiring; SLVT 25.8%; detailed route not started
R6,mcr_slice,routed and extracted (SS+FF),26.8,0.0,5.1,0,0,37985,7147.9,spare units placed after global placement (2.8% of cell area at placement); lockup latches named without bus brackets
P2,mcr_top,global placement (ideal clock; SS),-37.6,-693,,,,26564,,top RTL with staged register read and split count update at commit 452edf8
S2,mcr_slice,whole sign-off run on R5,33.7,0.0,8.7,0,0,36774,6990.4,every judged check passes; parasitics power and ir could not run on lockup-latch names
T7,mcr_top,routed and extracted (SS+FF; trial outline 955.8 x 201.42),14.5,0.0,-10.1,0,107,34123,4488.5,trial only: band 30.78 um; no overflow; the 107 markers are VDD/VSS on M8/M9 and the rails at the slices' edge; outline not adopted
T8,mcr_top,global route (SS+FF; route estimates),-300.9,-114162.4,-27.6,271,,42256,5265.5,redone on the slice's new views with the M4 tracks on the slices' grid; same congestion as T6; SLVT 30.8%; detailed route not started
T9,mcr_top,routed and extracted (SS+FF; trial outline 955.8 x 201.42),13.2,0.0,-16.7,0,0,36866,4782.8,trial only: T7 with M8/M9 straps 1.0 um apart and no row on the slices' edge; clean route; outline not adopted
T10,mcr_top,global route (SS+FF; route estimates),-492.2,-218114.8,-38.9,164,,37602,4860.7,flow as left: M4 tracks on the slices' grid; M8/M9 straps 1.0 um apart; no row on the slices' edge; band congestion as T6; SLVT 28.8%; detailed route not started
S3,mcr_slice,whole sign-off run on R6,28.5,0.0,4.9,0,0,37985,7147.9,every check passes but gate-level simulation of the routed netlist in the resets run; IR 0.245%
S4,mcr_slice,whole sign-off run on R6 with --record,28.5,0.0,4.9,0,0,37985,7147.9,SIGNOFF PASS
U1,mcr_slice,routed and extracted (SS+FF),39.1,0.0,8.2,0,0,38231,7167.6,outline 118.098 x 163.62 um; SRAMs on 2.16 um steps; side pins below the lowest SRAM keep-out; 20 ps flow hold margin on axis_tready
U1,mcr_top,routed and extracted (SS+FF),26.2,0.0,0.7,0,0,38336,4914.5,die 982.8 x 196.56 um and band 30.78 um with spares; sign-off timing (preview) found 4747 ports without buffers and 58 slew misses; superseded
S5,mcr_slice,whole sign-off run on U1 with --record,37.4,0.0,7.0,0,0,38231,7167.6,SIGNOFF PASS
U2,mcr_top,routed and extracted (SS+FF),43.4,0.0,9.3,0,0,44055,5289.7,die 990.9 x 198.18 um with a port strip of four rows; 8841 port buffers; 4124 hold buffers on the stream nets after extraction; SLVT 13.0%
U3,mcr_top,routed and extracted (SS+FF),43.4,0.0,9.3,0,0,44055,5289.7,U2 with the ECO stage on extracted wires (3 cells resized for slew); trials without the slice clock offsets overflowed (23600 tracks) and are not taken
T11,mcr_slice,routed and extracted (SS+FF; trial constraints),37.1,0.0,7.0,0,0,41023,7395.7,trial only: flow hold margins of 20 ps on sb inputs and 40 ps on stream outputs; 7205 hold buffers; not adopted yet
U4,mcr_top,routed and extracted (SS+FF),43.4,0.0,9.3,0,0,44057,5290.0,U3 with the ECO stage repairing the scan enable's tree (1 resized; 2 buffers)
S6,mcr_top,whole sign-off run on U2 (stopped in DRC),,,,,,44055,5289.7,structure (3 lockup latches not listed) electrical (1 slew pin) and ir (5.43%/4.64%) fail; slack 42/42 passes
S7,mcr_top,whole sign-off run on U3 (stopped in DRC),,,,,,44055,5289.7,21 checks pass; electrical (1 slew pin) and ir (5.43%/4.64%) fail; drc clocks sdc constrained exceptions levels record did not report
S8,mcr_top,sign-off run on U4 without drc and the function checks,,,,,,44057,5290.0,electrical slack gatesim equiv lvs pass; ir fails (5.43%/4.64%)
G1,mcr_top,supply grid trials on U4 (IR analysis only),,,,,,,,static drop of VDD 5.43% on the old grid; 1.32% (VSS 1.34%) with M7 straps every 5.4 um and M8/M9 2.0 um every 6.48 um
S9,mcr_top,sign-off DRC alone on U4 (stopped),,,,,,44057,5290.0,stopped after 92 of 400 windows; V6.S.1-2-3 and M7.W.2 on the old grid's stacks
T11,mcr_slice,adopted at commit 9e71f43,37.1,0.0,7.0,0,0,41023,7395.7,flow hold margins of 20 ps on sb inputs and 40 ps on stream outputs
S10,mcr_slice,whole sign-off run (commit 9e71f43),35.7,0.0,6.8,,0,41023,7395.7,SIGNOFF PASS; 27 checks; IR 0.244%; 64.1 mW
U6,mcr_top,routed and extracted (SS+FF),5.6,0.0,8.3,0,0,41122,5013.7,new supply grid and T11 slice; no clock-pin buffer on any slice; setup repaired with a 5 ps margin
U7,mcr_top,routed and extracted (SS+FF),26.8,0.0,8.3,0,0,41122,5014.4,U6 with setup repaired on extracted wires at a 25 ps margin (commit 089c7f3)
U8,mcr_slice,routed and extracted (SS+FF),33.1,0.0,8.9,0,0,40659,7394.7,A0 with the P_Key full-member and full-only bits kept through synthesis (commit 300c802); flow unchanged from U7's slice
U8,mcr_top,routed and extracted (SS+FF),27.2,0.0,8.9,0,0,39248,4887.2,on U8's slice views (commit b42944f); SLVT 16.1%; spares 4.02% with the worst point 24.23 um from a spare flop
S12,mcr_slice,whole sign-off run (commit b42944f),33.3,0.0,8.4,,0,40659,7394.7,SIGNOFF PASS; 27 checks; IR 0.244%; 64.2 mW
E1,mcr_slice,B0 metal-only ECO on U8 (changes 1 and 2),33.1,0.0,8.9,0,0,40659,7394.7,12 spare cells joined and 37 nets rerouted; no cell moved; GDS differs from A0's on M1 to M6 and V1 to V5 only
S14,mcr_slice,B0 sign-off subset on E1 (frozen structure electrical slack routing equiv rtl),34.4,0.0,8.3,,,40659,7394.7,7 of 7 checks pass; not a whole run
F1,mcr_top,flat timing on S12 and S13 (hierarchical link in the open shell),37.9,0.0,-8.7,,,,,not taken: 4602 cross-boundary drivers partly annotated; 30 hold misses at FF on sb_rd_data into slice 4 were timed without the wires
F2,mcr_top,flat timing on S12 and S13 (OpenSTA),35.9,0.0,8.7,,,,,PASS at SS and FF in both modes; worst skew +25.2 ps (slice 4 against its neighbours at SS)
S13,mcr_top,whole sign-off run (commit b42944f),34.6,0.0,8.8,,0,39248,4887.2,SIGNOFF PASS; 29 checks; IR 1.36% VDD / 1.29% VSS from the bumps; 524.2 mW with the slices
M1,mcr_top,make signoff from a clean checkout (commit f5f06b2),34.6,0.0,8.8,,0,39248,4887.2,both levels SIGNOFF PASS and every own check passes; figures equal to S12 S13 and F2
S15,mcr_slice,B0 whole sign-off run on E1,34.4,0.0,8.3,,0,40659,7394.7,28 checks pass; record fails: runs/signoff.csv had no row for mcr_slice-b0
S16,mcr_slice,B0 whole sign-off run on E1 with --record,34.4,0.0,8.3,,0,40659,7394.7,SIGNOFF PASS mcr_slice-b0; 28 checks
V1,mcr_slice,B0 own equivalence proof (make b0-equiv),,,,,,,,EQUIVALENT in 147 s with the ECO's status flop named as B0's synthesis names status[5] (commit 2a3193d); change-2 bad case refused with a difference and change-1 case with no answer
H1,mcr_top,hand-off SDC timed against sign-off (both levels),,,,,,,,every endpoint equals sign-off's slack to 0.00 ps at SS and FF in both modes once written from sign-off's extraction one file a corner (commit a0e3c58)
M2,mcr_slice,release run make release in a clean clone (commit a0e3c58),33.3,0.0,8.4,,0,40659,7394.7,SIGNOFF PASS under the release bars; 29 checks; figures equal to S12
M2,mcr_slice,release run of mcr_slice-b0 (commit a0e3c58),34.4,0.0,8.3,,0,40659,7394.7,SIGNOFF PASS under the release bars; 30 checks; figures equal to S16
M2,mcr_top,release run of mcr_top (commit a0e3c58),,,,,,,,no verdict: killed by the kernel for memory at 27 min beside mcr_top-b0 and twice stopped after; every check that ended passed
S19,mcr_top,first whole run of mcr_top-b0 with --record in the release clone (commit a0e3c58),34.6,0.0,8.8,,,39248,4887.2,stopped before DRC audits and record ended; every ended check passed but frozen (open tool row); IR 1.36% / 1.29%
F3,mcr_top,flat timing of B0 on M2's mcr_slice-b0 and S19 (OpenSTA),36.4,0.0,8.7,,,,,PASS at SS and FF in both modes; worst skew +25.2 ps (slice 4 against its neighbours at SS)
S20,mcr_top,whole run of mcr_top-b0 with --record (commit af31e11; layout of a0e3c58),34.6,0.0,8.8,,0,39248,4887.2,SIGNOFF OPEN: 29 passed; open: frozen (tool row); goals pass (196377 um2); record row written; IR split 1.600% / 1.532% PASS
M3,mcr_slice,release run of mcr_slice (clean clone; commit af31e11),33.3,0.0,8.4,,0,40659,7394.7,SIGNOFF PASS under the release bars; 29 checks; figures equal to M2 and S12
M3,mcr_slice,release run of mcr_slice-b0 (clean clone; commit af31e11),34.4,0.0,8.3,,0,40659,7394.7,first try killed by the kernel for memory at 24 min; run again by its make target: SIGNOFF PASS under the release bars; 30 checks
M3,mcr_top,release run of mcr_top (clean clone; commit af31e11 then e920247),34.6,0.0,8.8,,0,39248,4887.2,SIGNOFF PASS under the release bars; 30 checks; goals (196377 um2) and record pass; 2 h 43 min
M3,mcr_top,release run of mcr_top-b0 (clean clone; commit e920247),34.6,0.0,8.8,,0,39248,4887.2,SIGNOFF FAIL under the release bars: 30 passed; failed: frozen (its tool row is an error under the release bars); goals and record pass; 2 h 53 min
M4,mcr_slice,release run of mcr_slice (make release in one go; clean clone; commit 3672f55),33.3,0.0,8.4,,0,40659,7394.7,SIGNOFF PASS under the release bars; 29 checks; figures equal to M3; 48 min
M4,mcr_slice,release run of mcr_slice-b0 (make release in one go; clean clone; commit 3672f55),34.4,0.0,8.3,,0,40659,7394.7,SIGNOFF PASS under the release bars; 30 checks; figures equal to M3; 51 min
M4,mcr_top,release run of mcr_top (make release in one go; clean clone; commit 3672f55),34.6,0.0,8.8,,0,39248,4887.2,SIGNOFF PASS under the release bars; 30 checks; goals and record pass; 2 h 59 min beside B0's top
M4,mcr_top,release run of mcr_top-b0 (make release in one go; clean clone; commit 3672f55),34.6,0.0,8.8,,0,39248,4887.2,SIGNOFF FAIL under the release bars: 30 passed; failed: frozen (its tool row); goals and record pass; 2 h 50 min; whole make release 263 min with every own check passed
M5,mcr_slice,release run of mcr_slice (make release in one go; clean clone; commit dd176f2),33.3,0.0,8.4,,0,40659,7394.7,SIGNOFF PASS under the release bars; 29 checks; figures equal to M4; 21 min
M5,mcr_slice,release run of mcr_slice-b0 (make release in one go; clean clone; commit dd176f2),34.4,0.0,8.3,,0,40659,7394.7,SIGNOFF PASS under the release bars; 30 checks; frozen 14 of 14; figures equal to M4; 21 min
M5,mcr_top,release run of mcr_top (make release in one go; clean clone; commit dd176f2),34.6,0.0,8.8,,0,39248,4887.2,SIGNOFF PASS under the release bars; 30 checks; goals and record pass; 65 min
M5,mcr_top,release run of mcr_top-b0 (make release in one go; clean clone; commit dd176f2),34.6,0.0,8.8,,0,39248,4887.2,SIGNOFF PASS under the release bars; 30 checks; no frozen table; levels goals and record pass; 64 min; whole make release 103 min with every own check passed and the design signed off
S21,mcr_slice,whole sign-off run with --record (commit e4ca77c; layout with the release queue),25.2,0.0,3.7,,0,40806,7417.9,SIGNOFF PASS; 28 checks; 64.30 mW; IR 0.244%; mutants 28 of 30 and 20 of 20
S22,mcr_slice,whole sign-off run of mcr_slice-b0 (commit e4ca77c),,,,,,,,stopped: design failed bench/runs with 13 runs (at most 12); the drop case moved into the partition run
S23,mcr_slice,whole sign-off run of mcr_slice-b0 with --record (commit 57de77e),24.7,0.0,4.3,,0,40806,7417.9,SIGNOFF FAIL: 28 passed; failed: equiv (3 VCRC registers undecided against B0's resynthesized netlist)
S24,mcr_slice,whole sign-off run of mcr_slice-b0 with --record (commit 689bace),24.7,0.0,4.3,,0,40806,7417.9,SIGNOFF OPEN: 28 passed; open: equiv under its tool row; frozen 14 of 14
F4,mcr_top,flat timing on S21 and the first top on the new slice views (tree skew limit 30 ps),42.7,0.0,6.4,,,,,FAIL: skew of slices 6 and 7 to the band +35.1 and +36.3 ps against 30
F5,mcr_top,flat timing on S21 and the top of commit 789a5f6 (tree skew limit 82 ps),44.6,0.0,6.4,,,,,FAIL: skew slice 0 to its neighbour -33.2 ps and slice 2 to the band +30.4 ps against 30; setup and hold pass
S26,mcr_top,whole sign-off run of mcr_top-b0 with --record (commit 689bace),44.6,0.0,9.3,,0,40362,4974.3,SIGNOFF OPEN: 28 passed; open: levels (follows mcr_slice-b0); goals pass; 525.07 mW; IR 1.363%
S25,mcr_top,whole sign-off run of mcr_top with --record (commit 689bace; alone after the first try beside S26 was killed for memory),44.6,0.0,9.3,,0,40362,4974.3,SIGNOFF PASS; 29 checks; goals pass; 525.07 mW; IR 1.363%; mutants 29 of 30 and 18 of 20; 76 min
F6,mcr_top,flat timing on S21's slice and a scratch top whose tree step alone steered the slice clock pins (flow SPEF),45.8,0.0,6.4,,,,,FAIL: skew of slices 2 3 5 and 6 to the band +30.4 to +42.8 ps; pins +12.6 to +40.7 ps from the target on the routed wires
F7,mcr_top,flat timing on S21's slice and a scratch top with the delay buffers set again in the route and ECO stages (flow SPEF),31.3,0.0,6.4,,,,,PASS at SS and FF in both modes; worst skew +15.2 ps (slice 7 against its neighbours at SS); +11.9 ps at FF
S27,mcr_top,sign-off run of mcr_top --only slack power routing size placement with --record (commit 06ec015),46.0,0.0,8.5,,,39574,4913.6,5 checks pass; renewed the record row but for power (10.46 mW without slice power; S25's 525.07 mW kept)
S28,mcr_top,sign-off run of mcr_top-b0 --only slack power routing size placement with --record (commit 06ec015),46.0,0.0,8.5,,,39574,4913.6,5 checks pass; renewed the record row; 524.87 mW
M6,mcr_slice,release run of mcr_slice (make release; clean clone; commit 8239279),25.2,0.0,3.7,,0,40806,7417.9,SIGNOFF PASS under the release bars; 28 checks; lock N/A outside the checkout's parent
M6,mcr_slice,release run of mcr_slice-b0 (make release; clean clone; commit 8239279),24.7,0.0,4.3,,0,40806,7417.9,SIGNOFF PASS under the release bars; 29 checks; equiv passes
M6,mcr_top,release run of mcr_top (make release; clean clone; commit 8239279),46.0,0.0,8.5,,0,39574,4913.6,SIGNOFF PASS under the release bars; 29 checks; goals and record pass; 524.86 mW; IR 1.363%; flat skew +17.0 ps
M6,mcr_top,release run of mcr_top-b0 (make release; clean clone; commit 8239279),,,,,,,,killed by the kernel for memory beside A0's top run (45.2 GB); run again alone from 12:05
M6b,mcr_top,release-bar run of mcr_top-b0 alone in M6's clone after M6 (commit 8239279),46.0,0.0,8.5,,0,39574,4913.6,SIGNOFF PASS under the release bars; 29 checks; levels and record pass; 524.87 mW; 62 min; check-ir-split-b0 then passed
M7,mcr_slice,release run of mcr_slice (make release; clean clone beside the checkout; commit c70069f),25.2,0.0,3.7,,0,40806,7417.9,SIGNOFF PASS under the release bars; 29 checks; lock passes; 47 min
M7,mcr_slice,release run of mcr_slice-b0 (make release; clean clone beside the checkout; commit c70069f),24.7,0.0,4.3,,0,40806,7417.9,SIGNOFF PASS under the release bars; 30 checks; frozen and equiv pass; 47 min
M7,mcr_top,release run of mcr_top (make release; clean clone beside the checkout; commit c70069f),46.0,0.0,8.5,,0,39574,4913.6,SIGNOFF PASS under the release bars; 30 checks; levels goals and record pass; 524.86 mW; IR 1.363%; flat skew +17.0 ps; 67 min
M7,mcr_top,release run of mcr_top-b0 (make release; clean clone beside the checkout; commit c70069f),46.0,0.0,8.5,,0,39574,4913.6,SIGNOFF PASS under the release bars; 30 checks; levels goals and record pass; 524.87 mW; 78 min after A0's top (top lock); every own and hand-off check passed; release 1.2
