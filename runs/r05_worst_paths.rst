===========================================
Run r05: worst paths at SS and FF
===========================================

These are the worst paths of the sign-off command's timing reports of run r05b (extracted parasitics, mode func, OCV 5%), copied from its setup and hold reports.
Times are in ns and capacitances in fF. The report of r05c is the same, since only the GDS changed.

Setup, func, SS
---------------

Worst slack +18.9 ps.

.. code-block:: text

   Startpoint: u_stamp_assign.alloc_free_ptr[7]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_stamp_assign.alloc_free_ptr[20]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   17.7990    0.1151    0.0486    0.0486 ^ clk (in)
        1    1.9476    0.0168    0.0455    0.0941 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9722    0.0113    0.0261    0.1202 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9458    0.0113    0.0244    0.1446 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1137    0.0114    0.0245    0.1691 ^ delaybuf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2156    0.0115    0.0246    0.1937 ^ delaybuf_25_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2463    0.0116    0.0247    0.2184 ^ delaybuf_26_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3238    0.0107    0.0242    0.2425 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   11.9242    0.0222    0.0292    0.2717 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   11.6083    0.0223    0.0359    0.3076 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        6   18.3151    0.0306    0.0389    0.3465 ^ clkbuf_3_7_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       12   23.0794    0.0346    0.0437    0.3902 ^ clkbuf_5_28_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       10   10.1220    0.0204    0.0434    0.4335 ^ clkbuf_leaf_247_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0207    0.0014    0.4349 ^ u_stamp_assign.alloc_free_ptr[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       10   13.3241    0.1696    0.1348    0.5698 ^ u_stamp_assign.alloc_free_ptr[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        6    7.7035    0.1070    0.0769    0.6466 v _48801_/Y (INVx1_ASAP7_75t_L)
        5    4.8037    0.0409    0.0797    0.7264 v _52405_/Y (OA33x2_ASAP7_75t_L)
        3    3.0401    0.0304    0.0385    0.7649 v _52457_/Y (AND3x1_ASAP7_75t_L)
        3    4.1758    0.0612    0.0395    0.8044 ^ _52485_/Y (NAND2x1_ASAP7_75t_L)
        3    2.2342    0.0195    0.0432    0.8476 v _52527_/Y (XOR2x2_ASAP7_75t_L)
        1    0.5845    0.0168    0.0434    0.8910 v _52531_/Y (OR4x1_ASAP7_75t_L)
        2    1.7512    0.0211    0.0317    0.9227 v _52536_/Y (AO21x1_ASAP7_75t_L)
        2   15.8063    0.0711    0.0416    0.9643 v _52537_/Y (AO31x2_ASAP7_75t_SL)
        2    2.1818    0.0536    0.0454    1.0097 ^ _52547_/Y (AOI21x1_ASAP7_75t_L)
       37   55.2483    0.0912    0.0444    1.0541 ^ place1835/Y (BUFx8_ASAP7_75t_L)
       51   45.9682    0.1323    0.1869    1.2409 ^ place1834/Y (BUFx5_ASAP7_75t_L)
       34   24.8313    0.1109    0.1259    1.3668 ^ place1833/Y (BUFx3_ASAP7_75t_L)
        1    0.6631    0.0158    0.0487    1.4155 ^ _58274_/Y (AND2x2_ASAP7_75t_L)
        1    0.5652    0.0154    0.0184    1.4340 ^ _58275_/Y (AO21x1_ASAP7_75t_L)
                       0.0154    0.0000    1.4340 ^ u_stamp_assign.alloc_free_ptr[20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.4340   data arrival time
   
                                 1.1110    1.1110   clock clk (rise edge)
                                 0.0000    1.1110   clock source latency
        2   17.2140    0.1114    0.0426    1.1536 ^ clk (in)
        1    1.6550    0.0163    0.0405    1.1942 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6797    0.0110    0.0233    1.2174 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6533    0.0110    0.0217    1.2392 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8211    0.0111    0.0218    1.2610 ^ delaybuf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9231    0.0112    0.0219    1.2829 ^ delaybuf_25_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9538    0.0113    0.0220    1.3049 ^ delaybuf_26_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0313    0.0104    0.0215    1.3264 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   11.3392    0.0216    0.0261    1.3525 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   10.4382    0.0216    0.0315    1.3841 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4    8.1839    0.0184    0.0308    1.4149 ^ clkbuf_3_4_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        9   14.5169    0.0244    0.0331    1.4480 ^ clkbuf_5_16_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       11    6.4710    0.0159    0.0290    1.4770 ^ clkbuf_leaf_352_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0160    0.0007    1.4777 ^ u_stamp_assign.alloc_free_ptr[20]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.4427   clock uncertainty
                                 0.0345    1.4772   clock reconvergence pessimism
                                -0.0243    1.4529   library setup time
                                           1.4529   data required time
   -------------------------------------------------------------------------------------
                                           1.4529   data required time
                                          -1.4340   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0189   slack (MET)

Hold, func, SS
--------------

Worst slack +3.1 ps.

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by clk)
   Endpoint: u_stamp_forward.held_base_q[63]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   17.2140    0.1114    0.0426    0.0426 ^ clk (in)
        1    1.6550    0.0163    0.0405    0.0832 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6797    0.0110    0.0233    0.1064 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6533    0.0110    0.0217    0.1282 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8211    0.0111    0.0218    0.1500 ^ delaybuf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9231    0.0112    0.0219    0.1719 ^ delaybuf_25_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9538    0.0113    0.0220    0.1939 ^ delaybuf_26_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0313    0.0104    0.0215    0.2154 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   11.3392    0.0216    0.0261    0.2415 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   10.4382    0.0216    0.0315    0.2731 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        6   16.5600    0.0283    0.0339    0.3070 ^ clkbuf_3_7_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       12   19.1102    0.0315    0.0365    0.3435 ^ clkbuf_5_29_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       12    6.5180    0.0161    0.0307    0.3741 ^ clkbuf_leaf_269_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0161    0.0003    0.3745 ^ u_flags.flags_q[781]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.3745 v input external delay
        1    5.6463    0.0294    0.0128    0.3873 v scan_in[5] (in)
        1   16.1355    0.0830    0.0442    0.4315 v input4355/Y (BUFx2_ASAP7_75t_L)
                       0.1056    0.0218    0.4533 v u_stamp_forward.held_base_q[63]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.4533   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   17.7990    0.1151    0.0486    0.0486 ^ clk (in)
        1    1.9476    0.0168    0.0455    0.0941 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9722    0.0113    0.0261    0.1202 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9458    0.0113    0.0244    0.1446 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1137    0.0114    0.0245    0.1691 ^ delaybuf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2156    0.0115    0.0246    0.1937 ^ delaybuf_25_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2463    0.0116    0.0247    0.2184 ^ delaybuf_26_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3238    0.0107    0.0242    0.2425 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   11.9242    0.0222    0.0292    0.2717 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   11.1378    0.0221    0.0361    0.3079 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        5   19.8119    0.0324    0.0381    0.3460 ^ clkbuf_3_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       13   28.1702    0.0401    0.0469    0.3929 ^ clkbuf_5_13_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       12    9.2422    0.0196    0.0442    0.4371 ^ clkbuf_leaf_120_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0196    0.0003    0.4374 ^ u_stamp_forward.held_base_q[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.4454   clock uncertainty
                                 0.0000    0.4454   clock reconvergence pessimism
                                 0.0048    0.4502   library hold time
                                           0.4502   data required time
   -------------------------------------------------------------------------------------
                                           0.4502   data required time
                                          -0.4533   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0031   slack (MET)

Hold, func, FF
--------------

Worst slack +1.3 ps.

.. code-block:: text

   Startpoint: u_resolve.pool_rd_slot[20]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_pool3.u_lo.u_ram (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   17.6888    0.0535    0.0284    0.0284 ^ clk (in)
        2    5.3054    0.0104    0.0220    0.0505 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.1476    0.0090    0.0165    0.0670 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.4916    0.0324    0.0213    0.0882 ^ u_resolve.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        2    5.4907    0.0090    0.0201    0.1083 ^ clkbuf_0_u_resolve.gated_clk/Y (BUFx12_ASAP7_75t_L)
        3   11.0408    0.0115    0.0163    0.1246 ^ clkbuf_1_0__f_u_resolve.gated_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.1311    0.0085    0.0106    0.1352 ^ u_resolve.u_stage_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        8   18.8916    0.0167    0.0164    0.1516 ^ clkbuf_0_u_resolve.stage_clk/Y (BUFx12_ASAP7_75t_L)
        9   19.6111    0.0167    0.0242    0.1758 ^ clkbuf_3_5_0_u_resolve.stage_clk/Y (BUFx12_ASAP7_75t_L)
        9    8.0516    0.0098    0.0208    0.1965 ^ clkbuf_leaf_46_u_resolve.stage_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0099    0.0007    0.1972 ^ u_resolve.pool_rd_slot[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.5617    0.0216    0.0341    0.2313 ^ u_resolve.pool_rd_slot[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6401    0.0126    0.0324    0.2638 ^ hold5299/Y (HB4xp67_ASAP7_75t_L)
        1    0.5048    0.0059    0.0041    0.2679 v _48569_/Y (INVx1_ASAP7_75t_L)
        2   17.6228    0.0489    0.0200    0.2879 v place2561/Y (BUFx2_ASAP7_75t_L)
                       0.0436    0.0106    0.2986 v u_pool3.u_lo.u_ram/raddr_in[2] (fakeregfile_64x64)
                                           0.2986   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   18.2590    0.0552    0.0325    0.0325 ^ clk (in)
        2    5.8757    0.0107    0.0248    0.0572 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7016    0.0063    0.0156    0.0729 ^ delaybuf_13_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6119    0.0062    0.0143    0.0872 ^ delaybuf_14_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5898    0.0062    0.0142    0.1014 ^ delaybuf_15_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6410    0.0062    0.0142    0.1156 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5541    0.0061    0.0143    0.1299 ^ delaybuf_17_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5721    0.0062    0.0141    0.1440 ^ delaybuf_18_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7002    0.0062    0.0143    0.1583 ^ delaybuf_19_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5914    0.0062    0.0143    0.1726 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)
        3   13.4223    0.0125    0.0164    0.1889 ^ clkbuf_1_1__f_clk/Y (BUFx12_ASAP7_75t_L)
        3    7.5460    0.0146    0.0241    0.2131 ^ u_pool3.u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
        2   50.3407    0.0341    0.0272    0.2403 ^ u_pool3_u_lo_u_ram_clkbuf/Y (BUFx12_ASAP7_75t_L)
                       0.0279    0.0058    0.2460 ^ u_pool3.u_lo.u_ram/rclk (fakeregfile_64x64)
                                 0.0080    0.2540   clock uncertainty
                                -0.0068    0.2473   clock reconvergence pessimism
                                 0.0500    0.2973   library hold time
                                           0.2973   data required time
   -------------------------------------------------------------------------------------
                                           0.2973   data required time
                                          -0.2986   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0013   slack (MET)

