Worst paths of release 1.1
==========================

``make paths`` and ``make paths-b`` report, from each revision's final
database and its extraction, the worst setup path at SS and the worst hold
path at FF of each mode (``flow/scripts/paths.tcl``). The session reads the
SPEF for each corner and the kit's clock-gate Liberty without the
``when`` condition that blocks a held-open gate, as the sign-off reads them,
so the slacks below equal the sign-off's within 0.1 ps, apart from shift
setup (3.4 ps apart), whose output budget counts from another register.
The full reports are ``build/predictor/reports/final_*_{setup,hold}.txt``
and ``build/predictor_b/reports/final_b_*``; the excerpts keep the clock
pins, the data path's last cells and the check.

Revision A, route-11-a
----------------------

Functional setup at SS, +13.2 ps::

   Startpoint: u_datapath.g_table_9.u_weight_lane_9.read_row[6]$_DFF_P_
   Endpoint: u_datapath.sum_train_pair[42]$_DFF_P_
    19   14.8   43.9   42.4  304.8 ^ u_datapath.u_read_gate.u_icg_clone_9/GCLK (ICGx5_ASAP7_75t_L)
                44.0    1.4  306.2 ^ u_datapath.g_table_9.u_weight_lane_9.read_row[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     3    3.8   66.4  118.2  424.4 v u_datapath.g_table_9.u_weight_lane_9.read_row[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     ...  20 cells, 17 of them LVT ...
     1   16.3  111.9   66.3 1189.7 ^ _45328_/Y (XNOR2x2_ASAP7_75t_L)
     1   20.7   33.9   56.9 1246.6 ^ place10264/Y (BUFx12f_ASAP7_75t_L)
                60.4   17.1 1263.7 ^ u_datapath.sum_train_pair[42]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    24   13.8   41.4   36.8 1331.8 ^ u_datapath.u_train_sum_gate.u_icg_clone_2/GCLK (ICGx5_ASAP7_75t_L)
                41.5    1.2 1333.0 ^ u_datapath.sum_train_pair[42]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      -32.0 1301.0   clock uncertainty
                       13.0 1313.9   clock reconvergence pessimism
                      -37.1 1276.8   library setup time
                              13.2   slack (MET)

The path runs from a weight lane's read register through the training
pair-sum logic of the sum stage, 20 cells after the flop, 17 of them LVT.
It is limited by its depth and by the clock: it launches from a clone of
the read-stage gate at 306.2 ps and captures on a clone of the training
sum gate at 262.0 ps (1333.0 less the period), so 44.2 ps of skew run
against it. The last 30 ps are the XNOR's 16 fF load and the BUFx12f that
repair put after it to reach the capture flop.

Functional and shift hold at FF, +6.5 ps (the same path in both modes)::

   Startpoint: response_metadata[58]$_SDFF_PN0_
   Endpoint: u_index.next_block[9]$_SDFFE_PN0P_
    11    7.8   13.7   17.1  146.3 ^ u_select.u_response_gate.u_icg_clone_7/GCLK (ICGx5_ASAP7_75t_L)
                14.0    1.1  147.4 ^ response_metadata[58]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
     2    3.5   28.9   44.8  192.2 v response_metadata[58]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
                28.9    0.3  192.5 v u_index.next_block[9]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_R)
    20   15.0   14.7   34.6  175.1 ^ clkbuf_leaf_24_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                15.7    2.1  177.2 ^ u_index.next_block[9]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
                        8.0  185.2   clock uncertainty
                       -3.6  181.6   clock reconvergence pessimism
                        4.4  186.0   library hold time
                               6.5   slack (MET)

A scan connection, QN straight to the next flop's SI, between a flop on a
response-gate clone and one on the ungated register tree, which the tree
builder balances separately: the capture clock arrives 29.8 ps after the
launch clock, and the path has only the flop's 44.8 ps clock-to-output.
The post-route ECO does not repair hold (``repair_timing`` crashes on a
routed database read from disk), so what global-route repair left stands.

Shift setup at SS, +4625.1 ps (sign-off +4621.7 ps): from
``u_datapath.history_sum_slot[0]`` through three wire buffers to
``scan_out[6]``, 645.5 ps of arrival against half the 10 ns shift period
as the output budget. Nothing limits it.

Revision B, eco-b-11-a
----------------------

Functional setup at SS, +11.9 ps (sign-off +11.868 ps)::

   Startpoint: read_weight_slot[0]$_SDFF_PN0_
   Endpoint: u_datapath.g_slot[0].u_slot_adder.sum_pair[34]$_DFF_P_
    20   13.7   28.1   86.6  328.9 ^ clkbuf_leaf_37_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                28.8    2.5  331.4 ^ read_weight_slot[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
     2    4.1   69.9  114.9  446.3 v read_weight_slot[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
     ...  20 cells, 9 of them LVT ...
     2    2.3   19.6   41.7 1109.1 v _45400_/Y (MAJx2_ASAP7_75t_L)
     1   23.0  155.6   78.7 1187.8 ^ _45406_/Y (XNOR2x2_ASAP7_75t_L)
               186.6   38.1 1225.9 ^ u_datapath.g_slot[0].u_slot_adder.sum_pair[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    13    8.2   27.3   31.0 1324.0 ^ u_datapath.u_sum_gate.u_icg_clone_7/GCLK (ICGx5_ASAP7_75t_L)
                27.4    0.9 1324.9 ^ u_datapath.g_slot[0].u_slot_adder.sum_pair[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      -32.0 1292.9   clock uncertainty
                        8.0 1300.9   clock reconvergence pessimism
                      -63.1 1237.7   library setup time
                              11.9   slack (MET)

The select stage's weight register sits on the ungated register tree, whose
leaf under a 17-load branch arrives at 331.4 ps, and the slot adder's
pair-sum register on a clone of the sum gate at 253.9 ps: 77.5 ps of skew
run against the path. The last XNOR drives 23 fF of wire to the capture
flop, so its slew of 187 ps at D costs a 63.1 ps setup time, where a
short wire gives about 40 ps. The frozen clock tree keeps the skew. B's routed block
stood at -10.8 ps, and its post-route cell swaps to LVT brought it to
+11.9 ps.

Functional and shift hold at FF, +7.9 ps (the same path in both modes)::

   Startpoint: u_datapath.chooser_write_byte[1]$_DFF_P_
   Endpoint: u_datapath.u_chooser_sram.u_macro (fakeregfile_64x64)
    24   18.3   26.6   19.7  150.5 ^ u_datapath.u_write_gate.u_icg_clone_6/GCLK (ICGx5_ASAP7_75t_L)
                29.3    4.3  154.8 ^ u_datapath.chooser_write_byte[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2    2.3   23.1   44.7  199.5 ^ u_datapath.chooser_write_byte[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    0.5    5.6   15.6  215.1 ^ hold16201/Y (BUFx2_ASAP7_75t_R)
     6   10.1   36.6   20.9  235.9 ^ place14401/Y (BUFx2_ASAP7_75t_R)
     1    1.4    8.6   22.7  258.6 ^ hold16202/Y (BUFx2_ASAP7_75t_R)
     2    6.5   33.9   16.7  275.3 v _57339_/Y (NAND2x1_ASAP7_75t_R)
                25.6    1.5  276.8 v u_datapath.u_chooser_sram.u_macro/wdata_in[57] (fakeregfile_64x64)
     2   50.2   35.9   71.0  209.1 ^ clkbuf_macro_4/Y (BUFx12_ASAP7_75t_L)
                29.0    5.4  214.5 ^ u_datapath.u_chooser_sram.u_macro/wclk (fakeregfile_64x64)
                        8.0  222.5   clock uncertainty
                       -3.6  218.9   clock reconvergence pessimism
                       50.0  268.9   library hold time
                               7.9   slack (MET)

The chooser macro's write data needs 50 ps of hold, and its clock arrives
59.7 ps after the write register's, on the macro's own buffer. Hold repair
at A's global route put two hold buffers on the path; the rest of the
margin is what they left.

Shift setup at SS, +4613.3 ps (sign-off +4609.2 ps): the same scan-out
path as in A. Nothing limits it.

Release 1.0's worst path at global route
----------------------------------------

``scripts/path_options.tcl`` loads a global-route database with the SLVT
cells beside RVT and LVT, routes it globally again, and reports the worst
setup path at SS with its launch and capture clock arrivals. It then swaps
that path's data cells to their SLVT twins, which keep footprint and pins,
and times the block again. On the global-route database of release 1.0's
flow (5_1_grt.odb rebuilt from commit 917ff6a, whose stage inputs equal
route-10-b's)::

   path_options: as built slack 0.0 ps from u_datapath.g_table_8.u_weight_lane_8.landing_row[3]$_DFF_P_/QN to u_datapath.g_slot[0].u_slot_adder.sum_pair[43]$_DFF_P_/D, launch clock 327.0 ps, capture clock 273.8 ps
   path_options: with launch and capture clocks equal the path would have 53.2 ps
   path_options: path cells in SLVT slack 14.3 ps from u_datapath.g_table_8.u_weight_lane_8.landing_row[4]$_DFF_P_/QN to u_datapath.sum_train_pair[43]$_DFF_P_/D, launch clock 326.8 ps, capture clock 288.6 ps
   path_options: 19 cells of the path swapped to SLVT, its endpoint then has 159.2 ps, the block's worst path 14.3 ps

The path launches on a clone of the landing gate 53.2 ps later than it
captures on a clone of the sum gate. Balanced clocks would give this path
53.2 ps, and its 19 data cells in SLVT would give it 159 ps. Neither
changes the block's worst slack by much: with the path in SLVT, the next
path, from the neighbouring landing register to the training pair sum,
stands at +14.3 ps with 38.2 ps of the same skew. The sum-stage paths from
the landing and read registers are many and alike, so SLVT would have to go
on all of them. Sign-off passes without it, so the flow does not load SLVT,
which keeps the share at 0 % against the 25 % cap and the leakage low. The
skew comes from the clones of the landing, read and sum gates sitting on
different branches of the tree; a useful-skew move (a later capture on the
sum-stage gates) is the cheaper lever if a later revision needs margin
there.

On route-11-a's global route (``path_options`` on
build/predictor/5_1_grt.odb) the worst path is the one that ends routed at
+13.2 ps above::

   path_options: as built slack -0.4 ps from u_datapath.g_table_9.u_weight_lane_9.read_row[6]$_DFF_P_/QN to u_datapath.sum_train_pair[42]$_DFF_P_/D, launch clock 324.5 ps, capture clock 288.6 ps
   path_options: with launch and capture clocks equal the path would have 35.5 ps
   path_options: path cells in SLVT slack 3.8 ps from read_weight_slot[4]$_SDFF_PN0_/QN to u_datapath.sum_train_pair[29]$_DFF_P_/D, launch clock 348.1 ps, capture clock 288.3 ps
   path_options: 19 cells of the path swapped to SLVT, its endpoint then has 112.7 ps, the block's worst path 3.8 ps

The same holds: 35.9 ps of skew against the path, 113 ps from SLVT on its
19 cells, and the next path, into the same training pair sum, then leads
with 59.8 ps of skew against it.
