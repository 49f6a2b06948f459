..
   ============================================================================
   worst_paths.rst : worst paths of the closure run at both levels
   ============================================================================

==========================================
Worst paths of the closure run
==========================================

1 Paths
=======

The excerpts below come from sign-off's timing reports of runs 13 and 14 of
*Kampar-MXU layout runs* (commit 4b166d1), and from the flat timing of the
same run. The clock tree lines of each path are cut to the launch and
capture pins, and the cells of long data paths to their first and last
stages. Times are in ns.

2 Partition
===========

2.1 Setup, SS, ``func``
-----------------------

The worst setup path runs through the carry-save tree of a column, from the
X1 carry registers to the T1 total, across two clock gates of the column::

   Startpoint: g_column[2].u_column.tree_carry_x1[0][2]$_DFF_P_
   Endpoint:   g_column[2].u_column.total_t1[18]$_DFF_P_
     0.2224 ^ g_column[2].u_column.tree_carry_x1[0][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.3498 ^ g_column[2].u_column.tree_carry_x1[0][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.4635 v _34650_/SN (FAx1_ASAP7_75t_L)
     ...      14 stages of full adders, AOI, AO and inverters
     1.0485 v _34820_/SN (FAx1_ASAP7_75t_L)
     1.0701 ^ g_column[2].u_column.total_t1[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.2900 ^ g_column[2].u_column.total_t1[18]$_DFF_P_/CLK
    -0.0300   clock uncertainty
     0.0221   clock reconvergence pessimism
    -0.0260   library setup time
     0.1859   slack (MET)

Ten of its stages are outputs of FAx1 cells of the tree, each 20 to 115 ps
at SS, and it starts with the 127 ps clock to output of an SDFHx1 that
drives 11 fF. Only a shallower tree or a faster adder cell would move it,
and it has 186 ps to spare.

2.2 Hold, FF, ``func``
----------------------

The worst hold path is a scan link inside one clock gate's branch, which
sign-off times in ``func`` as well, since the scan flop's SI check does not
depend on ``scan_en`` in its Liberty::

   Startpoint: g_column[1].u_column.product_sum_m1[2][0]$_DFF_P_
   Endpoint:   g_column[1].u_column.product_sum_m1[3][11]$_DFF_P_
     0.1175 ^ g_column[1].u_column.product_sum_m1[2][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.1471 v g_column[1].u_column.product_sum_m1[2][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.1471 v g_column[1].u_column.product_sum_m1[3][11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     0.1402 ^ g_column[1].u_column.product_sum_m1[3][11]$_DFF_P_/CLK
     0.0080   clock uncertainty
    -0.0168   clock reconvergence pessimism
     0.0067   library hold time
     0.0090   slack (MET)

Both flops hang on the same gate (``g_gate[1]`` of column 1) but on two
leaves, 23 ps apart at FF. The link has no cell, so its slack is the clock
to output less that skew, the uncertainty and the hold time. Hold repair
left it at its 6 ps margin and a little over. A link ordered within one
leaf, or a leaf split that keeps neighbours together, would move it.

2.3 Shift
---------

In ``shift`` the worst hold path is the same scan link, with the same
9.0 ps of slack. The worst setup path in ``shift`` enters at ``scan_in[0]``
with its 4 ns input delay and reaches the first flop of chain 0 through
two delay cells and the input buffer::

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint:   g_column[1].u_column.tree_sum_x1[2][18]$_DFF_P_
     4.2228   input external delay
     4.2463 ^ hold1241/Y (HB1xp67_ASAP7_75t_L)
     4.2688 ^ hold1386/Y (HB1xp67_ASAP7_75t_L)
     4.3695 ^ input165/Y (HB1xp67_ASAP7_75t_L)
     4.3814 ^ g_column[1].u_column.tree_sum_x1[2][18]$_DFF_P_/SI
    10.1210   data required time
     5.7396   slack (MET)

The delay cells hold the port's 0 ns minimum input delay against the
flop's late clock. Only the 10 ns shift period bounds the path.

3 Tile
======

3.1 Setup, SS, ``func``
-----------------------

The worst setup path of the tile enters at ``out_ready``, with the 450 ps
input delay of its budget counted from the mean clock arrival, and ends at
the FIFO's read pointer::

   Startpoint: out_ready (input port clocked by clk)
   Endpoint:   u_egress.u_fifo.read_pointer[5]$_SDFFE_PP0P_
     0.3591 ^ u_decoder.head_q[13]$_DFFE_PP_/CLK (reference of the port delays)
     0.8091 v input external delay
     0.8345 v input131/Y (BUFx6f_ASAP7_75t_L)
     0.8795 v _07100_/Y (AO32x1_ASAP7_75t_L)
     ...      13 stages, two of them hold buffers (hold4860, hold1648)
     1.2345 ^ u_egress.u_fifo.read_pointer[5]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
     1.4171 ^ u_egress.u_fifo.read_pointer[5]$_SDFFE_PP0P_/CLK
    -0.0300   clock uncertainty
    -0.0215   library setup time
     0.1312   slack (MET)

The handshake from ``out_ready`` to the pop of the FIFO is the tile's
longest path inside one cycle. The budget gives it 45 % of the period, and
the read pointer's leaf is clocked 53 ps before the reference. Two hold buffers
that the pin's minimum delay of 0 calls for stand in it. Registering
``out_ready`` before the pop would move it, at the cost of a deeper skid
buffer, which the plan does not have.

3.2 Hold, FF, ``func`` and ``shift``
------------------------------------

The worst hold path in both modes is a scan link between two ingress
registers on two leaves of the free clock::

   Startpoint: u_ingress.main_data_q[19]$_DFFE_PP_
   Endpoint:   u_ingress.main_data_q[61]$_DFFE_PP_
     0.1941 ^ u_ingress.main_data_q[19]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
     0.2241 v u_ingress.main_data_q[19]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
     0.2243 v u_ingress.main_data_q[61]$_DFFE_PP_/SI (SDFHx3_ASAP7_75t_L)
     0.2220 ^ u_ingress.main_data_q[61]$_DFFE_PP_/CLK
     0.0080   clock uncertainty
    -0.0222   clock reconvergence pessimism
     0.0088   library hold time
     0.0078   slack (MET)

The link has no cell, and its capture leaf is 28 ps later than its launch
leaf at FF. Hold repair stops at the tile's 2 ps margin and left 7.8 ps.
The tile's worst setup path in ``shift`` is the same ``out_ready`` path,
with 5.470 ns of slack at the 10 ns shift period.

4 Across the partition boundary
===============================

The flat timing of the closure run reads the tile and all four partitions
as netlists with sign-off's parasitics, and also times the tile on the
partitions' timing models, as sign-off of the tile does. The worst paths
between the top's registers and the partitions' registers, both ways, are
the same paths in both and are listed below, in ps.

.. table::

   ==================  ================================  ======  ===================  ==========
   Check               Path                              Flat    On the partition     Difference
                                                                 timing models
   ==================  ================================  ======  ===================  ==========
   setup, SS, func     ``u_part2`` chain end to          +137.5  +131.9               -5.6
                       ``scan_out[10]``
   hold, FF, func      ``u_issue`` drain copy to         +63.8   +65.6                +1.8
                       ``u_part1/row_drain``
   ==================  ================================  ======  ===================  ==========

The worst setup path across the boundary leaves a partition's scan chain at
its ``scan_out`` pin and crosses the channel to the tile's port through
eight buffers::

   Startpoint: u_part2/g_column[1].u_column.valid_a3$_SDFF_PP0_
   Endpoint:   scan_out[10] (output port clocked by clk)
     351.8 ^ u_part2/g_column[1].u_column.valid_a3$_SDFF_PP0_/CLK
     429.4 v u_part2/g_column[1].u_column.valid_a3$_SDFF_PP0_/QN
     545.5 v u_part2/_48693_/Y (BUFx2_ASAP7_75t_L)
     ...     seven buffers over the channel
     768.4 v scan_out[10] (out)
     905.9   data required time (500 ps output delay)
     137.5   slack (MET)

The timing model reads this path 5.6 ps slower, so it is the safe side.
The worst hold path across the boundary is the drain copy of the issue
stage into ``u_part1``'s pin register, where the model's hold time at the
pin is 1.8 ps more optimistic than the partition's own registers behind it,
with 63.8 ps of slack left. In ``func`` the ``scan_out`` path is timed as
any output, and its 500 ps output delay is the tile's budget.
