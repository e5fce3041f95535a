Release run R11
===============

R11 is the release run of release 1.2: one invocation of `make signoff
NUM_CORES=8 SIGNOFF_JOBS=14` on a clean clone of 3e29424 with an empty
build folder, next to the project's shared folder so that the lock is
compared. It ran without `--record`, so `record` compared its figures with
runs/signoff.csv. Commit 3e29424 makes the drawn clock tree the flow's
default (`FLOW_CLOCK_TREE=designed`), holds the virus power to at most
41.7 mW by a goal in signoff/clat.toml, and carries the timing views and
runs/signoff.csv of run R10, the clean run of the first candidate a5a3559,
which differed from 3e29424 only in its views and record (R10 ran with
`--record` and failed `rebuilt` alone; [the trials' record](drawn-tree.rst)
gives the cause).

It started at 19:58 and reached the final database at 22:36 (synthesis
4 minutes, floorplan 1, placement 19, clock tree 11, global route 72,
detailed route 44, ECO 3, final 2); the views, the sign-off, the own checks
and the hand-off took 40 minutes more, to 23:16, 3 h 17 min in all. A CI
dry run of 3e29424 (a clean clone, `.ci/run` with an empty HOME, exit
status 0) ran beside the placement, the tree stage and the start of global
route, and the `--release` run below beside the own checks and the
hand-off. Each writes into a folder of its own, and at a pinned 8 threads
the results do not depend on the load, only the time does.

.. image:: r10-final.png

The final picture shows the flops by unit around the macro row. It is byte
for byte R10's, and so is the picture of the tree below, drawn again from
R11's final database, so R10's files are kept.

.. image:: r10-clock.png

The clock tree, drawn from the final database by `flow/clock_picture.tcl`:
the root at the spine and the trunks along the macro row in yellow, the tap
wires in orange, the branch wires in blue, leaf buffers in green and clock
gates in magenta; the thin yellow wires from the spine to each macro are
the macro root's net.

Result
------

::

   SIGNOFF PASS clat: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   PASS  views
   PASS  scan_bist
   PASS  xcheck
   PASS  cells
   PASS  clock
   PASS  handoff

`make signoff` exited with status 0. Every check in every mode passed at
every corner, and so did every own check: scan shift through all eight
chains and memory BIST on the final netlist, the four-state reset check,
SLVT share 1.0% (730 of 71,852 cells), utilization 46.9%, `clk` insertion
321.4 ps and skew 80.6 ps, `ctl_clk` 311.5 ps and 70.2 ps, macro leads 89.8
to 130.4 ps.

Against R10
-----------

The flow repeated R10 exactly. These files of R11 are byte for byte equal to
R10's: the placed database, the tree stage's database and scan chain list,
the routed and final databases, the final netlist and DEF, the final
picture, the four views that `rebuilt` compares (and so the committed
ones), and these hand-off outputs: the netlists with and without supply
connections, the abstract, the three Liberty models, the SDC of each mode,
the clock insertion table, the virus activity, the power by group and the
drop table. The GDS and the SPEF files differ only in their dates. The
global-route database differs in bytes while its DEF is equal, and the
written SDC files list the four macro derates in another order. The
synthesized netlist differs only in the source attributes that hold the
clone's path.

Of the sign-off's 112 figures one differs from R10's: `rtl_simulation_s`,
the bench's wall time (2.044 s in R10, 1.966 s in R11). `record` compared
the 17 recorded figures with runs/signoff.csv, which R10's `--record`
wrote, and all 19 items passed.

Worst paths
-----------

The worst setup path, at SS in `func` and `bist` (+12.8 ps), runs inside
the reassembly unit from its state register to a pool flag, through the
register and 19 stages of logic and buffers (905 ps from the launch
register's clock pin to the data pin). Launch and capture share the root; the launch clock goes
through the east trunk, tap 6 and a small north branch and reaches its
register at 287.7 ps, the capture clock through the west trunk, tap 1 and
a full north branch, at 237.5 ps, so the capture is 50.2 ps early, of which
the shared root's reconvergence pessimism gives back 12.2 ps. Times are in
ns and capacitances in fF; the excerpt leaves out the middle of the data
path.

::

   Startpoint: u_downstream.u_reasm.state[0]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_downstream.u_reasm.u_pool.block_valid[33]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.3521    0.0424    0.0211    0.0211 ^ clk (in)
        1    2.3663    0.0101    0.0249    0.0461 ^ clk_root_delay_0/Y (BUFx12f_ASAP7_75t_L)
        1    2.4102    0.0083    0.0172    0.0632 ^ clk_root_delay_1/Y (BUFx12f_ASAP7_75t_L)
        2   28.2786    0.0293    0.0287    0.0919 ^ clk_root/Y (BUFx24_ASAP7_75t_L)
        6   30.8735    0.0358    0.0482    0.1402 ^ clk_trunk_east/Y (BUFx16f_ASAP7_75t_L)
       10   34.3063    0.0461    0.0492    0.1894 ^ clk_tap_6/Y (BUFx12f_ASAP7_75t_L)
        8   18.1953    0.0614    0.0579    0.2473 ^ clk_branch_6_north_small_0/Y (BUFx4f_ASAP7_75t_L)
        4    3.6474    0.0279    0.0400    0.2873 ^ clk_leaf_228/Y (BUFx2_ASAP7_75t_L)
                       0.0279    0.0004    0.2877 ^ u_downstream.u_reasm.state[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.4424    0.0407    0.0747    0.3624 v u_downstream.u_reasm.state[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        3    7.2521    0.0522    0.0337    0.3961 ^ _057704_/Y (INVx2_ASAP7_75t_L)
      (17 stages of the data path left out)
        1    0.6086    0.0134    0.0247    1.1924 v _062123_/Y (AND2x2_ASAP7_75t_L)
                       0.0134    0.0001    1.1925 v u_downstream.u_reasm.u_pool.block_valid[33]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1925   data arrival time

                                 1.0000    1.0000   clock clk (rise edge)
                                 0.0000    1.0000   clock source latency
        2    9.2521    0.0384    0.0173    1.0173 ^ clk (in)
        1    1.8341    0.0094    0.0217    1.0390 ^ clk_root_delay_0/Y (BUFx12f_ASAP7_75t_L)
        1    1.8423    0.0078    0.0150    1.0540 ^ clk_root_delay_1/Y (BUFx12f_ASAP7_75t_L)
        2   27.0564    0.0283    0.0257    1.0797 ^ clk_root/Y (BUFx24_ASAP7_75t_L)
        5   23.2850    0.0289    0.0412    1.1209 ^ clk_trunk_west/Y (BUFx16f_ASAP7_75t_L)
        8   22.8475    0.0246    0.0369    1.1579 ^ clk_tap_1/Y (BUFx24_ASAP7_75t_L)
       17   28.1690    0.0289    0.0458    1.2036 ^ clk_branch_1_north_full_2/Y (BUFx24_ASAP7_75t_L)
        8    7.1522    0.0337    0.0332    1.2368 ^ clk_leaf_130/Y (BUFx3_ASAP7_75t_L)
                       0.0337    0.0007    1.2375 ^ u_downstream.u_reasm.u_pool.block_valid[33]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.2075   clock uncertainty
                                 0.0122    1.2198   clock reconvergence pessimism
                                -0.0145    1.2053   library setup time
                                           1.2053   data required time
   -------------------------------------------------------------------------------------
                                           1.2053   data required time
                                          -1.1925   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0128   slack (MET)


The worst hold path, at FF in every mode (+8.5 ps), is the scan input of
chain 1 into the reassembly unit's context register. Its launch is the
input delay, counted from the clock pin of the reference register that the
constraints name for the port (a register of slice 4 behind tap 4, at
152.5 ps), and its capture comes through the east trunk, tap 9 and a north
branch to a clock gate that the ECO stage's capture-side step swapped to
SLVT (`_100266_`), at 174.6 ps; the swap took the path from +5.7 to
+8.5 ps. One hold buffer and the port's buffer lie on the data path.

::

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_downstream.u_reasm.context_top_word[0][4]$_SDFFCE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.2289    0.0208    0.0109    0.0109 ^ clk (in)
        1    2.3498    0.0055    0.0122    0.0231 ^ clk_root_delay_0/Y (BUFx12f_ASAP7_75t_L)
        1    2.3034    0.0047    0.0090    0.0321 ^ clk_root_delay_1/Y (BUFx12f_ASAP7_75t_L)
        2   27.9490    0.0157    0.0149    0.0471 ^ clk_root/Y (BUFx24_ASAP7_75t_L)
        5   25.4294    0.0170    0.0277    0.0747 ^ clk_trunk_west/Y (BUFx16f_ASAP7_75t_L)
       13   47.2286    0.0263    0.0244    0.0992 ^ clk_tap_4/Y (BUFx16f_ASAP7_75t_L)
       18   39.1368    0.0242    0.0325    0.1316 ^ clk_branch_4_south_full_2/Y (BUFx16f_ASAP7_75t_L)
        8    8.3189    0.0188    0.0203    0.1519 ^ _100155__copy_1/GCLK (ICGx3_ASAP7_75t_L)
                       0.0189    0.0006    0.1525 ^ u_table.g_slice[4].u_slice.return_queue[0][17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1525 v input external delay
        1    0.6872    0.0063    0.0006    0.1531 v scan_in[1] (in)
        1    0.6448    0.0046    0.0100    0.1631 v hold20775/Y (BUFx2_ASAP7_75t_L)
        1   11.0502    0.0311    0.0143    0.1774 v scan_in_buffer_1/Y (BUFx2_ASAP7_75t_L)
                       0.0609    0.0169    0.1943 v u_downstream.u_reasm.context_top_word[0][4]$_SDFFCE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.1943   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   11.2625    0.0218    0.0131    0.0131 ^ clk (in)
        1    2.8217    0.0058    0.0138    0.0270 ^ clk_root_delay_0/Y (BUFx12f_ASAP7_75t_L)
        1    2.8651    0.0049    0.0103    0.0372 ^ clk_root_delay_1/Y (BUFx12f_ASAP7_75t_L)
        2   29.1907    0.0160    0.0167    0.0539 ^ clk_root/Y (BUFx24_ASAP7_75t_L)
        6   33.3040    0.0200    0.0322    0.0861 ^ clk_trunk_east/Y (BUFx16f_ASAP7_75t_L)
        9   28.5358    0.0173    0.0281    0.1142 ^ clk_tap_9/Y (BUFx24_ASAP7_75t_L)
       14   34.6535    0.0330    0.0393    0.1535 ^ clk_branch_9_north_full_1/Y (BUFx8_ASAP7_75t_L)
        8    5.2348    0.0163    0.0206    0.1741 ^ _100266_/GCLK (ICGx2_ASAP7_75t_SL)
                       0.0163    0.0005    0.1746 ^ u_downstream.u_reasm.context_top_word[0][4]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1826   clock uncertainty
                                 0.0000    0.1826   clock reconvergence pessimism
                                 0.0031    0.1857   library hold time
                                           0.1857   data required time
   -------------------------------------------------------------------------------------
                                           0.1857   data required time
                                          -0.1943   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0085   slack (MET)


Other worst figures: hold at TT +10.3 ps and at SS +12.3 ps, both on the
scan input of chain 2; output hold +34.8 ps at FF (`ctl_bresp[1]`); output
setup +174.1 ps at SS (`wan_in_tready`); port skew of `clk` 21.1 ps at SS,
16.9 ps at TT and 17.2 ps at FF (at most 50 ps, release 1.2's target
45 ps), of `ctl_clk` 42.9, 35.5 and 31.3 ps (at most 100 ps); clock-pin
slew 39.1 ps at TT (at most 60 ps); the worst signal slew 300 ps at SS (at
most 320 ps).

Power and drop
--------------

Power at the virus is 34.58 mW at SS (internal 24.86, switching 7.35,
leakage 2.37; clock network 5.02, registers 7.54, logic 6.01, macros
16.00), against 46.34 mW in R9 (clock network 16.79, registers 7.45, logic
6.10, macros 16.00, leakage 4.28). The drop is 8.51 mV (1.35%) on VDD and
10.41 mV (1.65%) on VSS at the virus power, 10.63 mV (1.69%) and 13.01 mV
(2.06%) at 1.25 times it, against the specification's 2.4% and 3%. Power
and drop are estimates, since the SRAM views are typical and abstract.

Before and after
----------------

Release 1.1 (R9) against release 1.2 (R11). Tree cells are the cells whose
output drives a clock net, hold buffers the cells named `hold*`, counted on
the databases after the tree stage, after global route and at the end; the
repair logs of R11 give the same counts. The trials' record gives the
trials between them and the hold buffers' causes by path class.

.. list-table::
   :header-rows: 1

   * - figure
     - R9 (dcad11d)
     - R11 (3e29424)
   * - virus power (mW, estimate)
     - 46.34
     - 34.58
   * - clock network
     - 16.79
     - 5.02
   * - registers
     - 7.45
     - 7.54
   * - logic
     - 6.10
     - 6.01
   * - macros
     - 16.00
     - 16.00
   * - leakage, all groups
     - 4.28
     - 2.37
   * - tree cells (LVT / SLVT)
     - 3,744 (880 / 2,864)
     - 1,662 (1,661 / 1)
   * - clock gates (copies)
     - 343
     - 1,202 (863), one of them SLVT
   * - tree buffers, dummy loads and delay buffers
     - 2,618 and 783 dummy loads
     - 460, all LVT
   * - hold buffers: tree stage, global route, total
     - 3,940, 4,350, 8,290
     - 1,660, 6,738, 8,398
   * - cells placed
     - 73,952
     - 71,852
   * - SLVT share
     - 5.3%
     - 1.0%
   * - setup, SS
     - +7.1 ps
     - +12.8 ps
   * - hold, FF / TT / SS
     - +3.4 / +8.3 / +11.7 ps
     - +8.5 / +10.3 / +12.3 ps
   * - port skew of `clk`, FF / TT / SS
     - 47.9 / 42.3 / 36.9 ps
     - 17.2 / 16.9 / 21.1 ps
   * - insertion and skew of `clk`, SS
     - 395.8 ps, 76.8 ps
     - 321.4 ps, 80.6 ps
   * - insertion and skew of `ctl_clk`, SS
     - 313.8 ps, 32.4 ps
     - 311.5 ps, 70.2 ps
   * - macro lead, SS
     - 91.2 to 115.5 ps
     - 89.8 to 130.4 ps
   * - clock-pin slew, TT
     - 42.7 ps
     - 39.1 ps
   * - IR drop, worst rail at the virus power
     - 1.85%
     - 1.65%

What the sign-off left out
--------------------------

DRC ran on 65 of the die's 324 windows and left 66,065 markers in 17
rules that stock blocks also break; LVS traced metal and vias to the cells'
pins, since the kit has no device deck; the macros are black boxes taken as
their LEF pins, with typical-only timing views; the RTL comparison ran with
`scan_en` at 0 and left 133 of 45,190 compare points to 20,000 random
cycles. The mutants that survived are 10, 17 and 94, the three that the
specification's test section lists.

Release check
-------------

`signoff run signoff/clat.toml --release -j 8 --out
build/signoff/release` on R11's build, from 23:00 to 23:26, beside R11's own
checks and hand-off, gave::

   SIGNOFF PASS clat: 30 passed; not applicable: frozen, antenna, levels, faults

with exit status 0. No line failed, signoff/pending has no rows, and the
figures equalled R11's (setup +12.8 ps, hold +8.5 ps, 34.58 mW). With
`--release` nothing may stand open and faults marked for the release are
planted; the configuration lists no `[[fault]]`, so `faults` is not
applicable here, as in R9.
