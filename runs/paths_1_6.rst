==================================
Worst paths of release 1.6, routed
==================================

Excerpts of the sign-off's own path reports (``build/signoff/timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``) of the release
1.6 clean run, on its final database with the sign-off's extraction: the path of least slack in each report, for setup and hold
at SS and at FF in each mode. Times in ns, capacitance in fF. Cut from the reports unchanged by ``scripts/paths_record.py``.

setup at SS, mode func
----------------------

::

   Startpoint: g_lane[0].u_lane/energy[274]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[0].u_lane/g_slot[2].u_share/share_low[23]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4673    0.0160    0.0044    0.0044 ^ clk (in)
        2   20.4917    0.0148    0.0239    0.0282 ^ clock_port2397/Y (BUFx24_ASAP7_75t_SL)
        2   18.5871    0.0244    0.0636    0.0918 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   11.5438    0.0164    0.0274    0.1192 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   51.5790    0.0470    0.0345    0.1537 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   17.3890    0.0229    0.0470    0.2007 ^ clkbuf_leaf_15_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    7.3373    0.0252    0.0291    0.2298 ^ g_lane_gate[0].u_gate/u_cell_clone7/GCLK (ICGx4_ASAP7_75t_SL)
        2    8.5049    0.0152    0.0270    0.2568 ^ clkbuf_0_lane_clk[0]_clone7/Y (BUFx24_ASAP7_75t_SL)
        6   16.5965    0.0192    0.0274    0.2842 ^ clkbuf_1_1__f_lane_clk[0]_clone7/Y (BUFx24_ASAP7_75t_SL)
       15    9.4379    0.0266    0.0319    0.3161 ^ g_lane[0].u_lane/_09964_/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0267    0.0011    0.3172 ^ g_lane[0].u_lane/energy[274]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.7491    0.0587    0.0832    0.4004 ^ g_lane[0].u_lane/energy[274]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2    5.0078    0.0298    0.0258    0.4262 v g_lane[0].u_lane/_09439_/Y (INVx4_ASAP7_75t_R)
       29   30.1177    0.0283    0.0431    0.4692 v g_lane[0].u_lane/load_slew1236/Y (BUFx16f_ASAP7_75t_R)
       25   29.6158    0.0339    0.0987    0.5679 v g_lane[0].u_lane/wire1235/Y (BUFx16f_ASAP7_75t_R)
       34   33.4588    0.0238    0.0728    0.6407 v g_lane[0].u_lane/wire1234/Y (BUFx16f_ASAP7_75t_SL)
        9    9.7678    0.0638    0.0713    0.7120 ^ g_lane[0].u_lane/g_slot[2].u_share/_10210_/Y (INVx3_ASAP7_75t_SL)
        2    1.7444    0.0264    0.0563    0.7683 ^ g_lane[0].u_lane/g_slot[2].u_share/_10496_/Y (AO211x2_ASAP7_75t_R)
        1    0.5928    0.0246    0.0103    0.7787 v g_lane[0].u_lane/g_slot[2].u_share/_10499_/Y (AOI21x1_ASAP7_75t_SL)
        5    4.6044    0.0510    0.0548    0.8335 v g_lane[0].u_lane/g_slot[2].u_share/_10500_/Y (OR3x1_ASAP7_75t_L)
        1    1.0463    0.0148    0.0409    0.8744 ^ g_lane[0].u_lane/g_slot[2].u_share/_10504_/Y (XOR2x2_ASAP7_75t_SL)
        2    2.3663    0.0189    0.0366    0.9110 v g_lane[0].u_lane/g_slot[2].u_share/_10505_/Y (XNOR2x2_ASAP7_75t_SL)
        2    1.9730    0.0173    0.0323    0.9432 v g_lane[0].u_lane/g_slot[2].u_share/_10551_/Y (MAJx2_ASAP7_75t_SL)
        2    1.9493    0.0170    0.0364    0.9797 ^ g_lane[0].u_lane/g_slot[2].u_share/_10552_/Y (XOR2x2_ASAP7_75t_SL)
        4    3.3402    0.0239    0.0488    1.0285 v g_lane[0].u_lane/g_slot[2].u_share/_10553_/Y (XNOR2x2_ASAP7_75t_L)
        2    1.2083    0.0338    0.0236    1.0521 ^ g_lane[0].u_lane/g_slot[2].u_share/_10554_/Y (NAND2x1_ASAP7_75t_R)
        2    1.3080    0.0283    0.0478    1.0998 ^ g_lane[0].u_lane/g_slot[2].u_share/_10741_/Y (AND3x1_ASAP7_75t_R)
        2    2.8469    0.0348    0.0335    1.1333 ^ g_lane[0].u_lane/g_slot[2].u_share/_10783_/Y (OR5x1_ASAP7_75t_SL)
        1    0.7750    0.0171    0.0336    1.1669 ^ g_lane[0].u_lane/g_slot[2].u_share/_10959_/Y (AO221x1_ASAP7_75t_SL)
        3    3.3823    0.0406    0.0364    1.2033 ^ g_lane[0].u_lane/g_slot[2].u_share/_10961_/Y (AND3x1_ASAP7_75t_SL)
        2    1.0748    0.0226    0.0115    1.2147 v g_lane[0].u_lane/g_slot[2].u_share/_10963_/Y (OAI21x1_ASAP7_75t_SL)
        1    0.6727    0.0181    0.0391    1.2538 v g_lane[0].u_lane/g_slot[2].u_share/_10964_/Y (OA211x2_ASAP7_75t_SL)
        2    2.2713    0.0233    0.0284    1.2822 v g_lane[0].u_lane/g_slot[2].u_share/_10965_/Y (AO21x1_ASAP7_75t_SL)
        2    2.4064    0.0390    0.0228    1.3050 ^ g_lane[0].u_lane/g_slot[2].u_share/_10968_/Y (AOI22x1_ASAP7_75t_SL)
        1    2.2029    0.0225    0.0387    1.3437 ^ g_lane[0].u_lane/g_slot[2].u_share/_10975_/Y (OA222x2_ASAP7_75t_SL)
        1    1.0878    0.0238    0.0218    1.3655 ^ g_lane[0].u_lane/g_slot[2].u_share/_10976_/Y (XNOR2x1_ASAP7_75t_SL)
                       0.0238    0.0002    1.3657 ^ g_lane[0].u_lane/g_slot[2].u_share/share_low[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.3657   data arrival time
   
                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    1.9196    0.0145    0.0031    1.2531 ^ clk (in)
        2   19.8126    0.0147    0.0212    1.2743 ^ clock_port2397/Y (BUFx24_ASAP7_75t_SL)
        2   17.4004    0.0237    0.0559    1.3302 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   10.3571    0.0153    0.0239    1.3541 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   45.6453    0.0426    0.0295    1.3836 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   15.3527    0.0214    0.0409    1.4245 ^ clkbuf_leaf_20_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    5.9839    0.0216    0.0255    1.4500 ^ g_lane[0].u_lane/g_slot[2].u_slot_gate/u_cell_clone13/GCLK (ICGx4_ASAP7_75t_SL)
        2    6.6122    0.0139    0.0230    1.4730 ^ clkbuf_0_g_lane[0].u_lane/g_slot[2].slot_clk_clone13/Y (BUFx24_ASAP7_75t_SL)
        3    7.4877    0.0141    0.0220    1.4950 ^ clkbuf_1_1__f_g_lane[0].u_lane/g_slot[2].slot_clk_clone13/Y (BUFx24_ASAP7_75t_SL)
        7    4.1100    0.0191    0.0208    1.5158 ^ g_lane[0].u_lane/g_slot[2].u_share/_13258__clone3/GCLK (ICGx3_ASAP7_75t_SL)
                       0.0192    0.0005    1.5163 ^ g_lane[0].u_lane/g_slot[2].u_share/share_low[23]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0380    1.4783   clock uncertainty
                                 0.0201    1.4984   clock reconvergence pessimism
                                -0.0255    1.4730   library setup time
                                           1.4730   data required time
   -------------------------------------------------------------------------------------
                                           1.4730   data required time
                                          -1.3657   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1073   slack (MET)

setup at FF, mode func
----------------------

::

   Startpoint: u_control/reset_port$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: tower_ready (output port clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   21.0609    0.0096    0.0151    0.0177 ^ clock_port2397/Y (BUFx24_ASAP7_75t_SL)
        1    0.6268    0.0054    0.0193    0.0370 ^ clock_delay2491/Y (BUFx2_ASAP7_75t_L)
        1    2.8778    0.0106    0.0136    0.0506 ^ clock_delay2490/Y (BUFx2_ASAP7_75t_L)
        1    4.1418    0.0086    0.0153    0.0659 ^ delaybuf_0_/Y (BUFx24_ASAP7_75t_SL)
        1    4.3654    0.0087    0.0161    0.0820 ^ delaybuf_1_/Y (BUFx24_ASAP7_75t_SL)
        1    4.3112    0.0086    0.0162    0.0982 ^ delaybuf_2_/Y (BUFx24_ASAP7_75t_SL)
        1    4.4559    0.0087    0.0162    0.1144 ^ delaybuf_3_/Y (BUFx24_ASAP7_75t_SL)
        1    4.5848    0.0087    0.0162    0.1306 ^ delaybuf_4_/Y (BUFx24_ASAP7_75t_SL)
        1    4.6256    0.0087    0.0165    0.1471 ^ delaybuf_5_/Y (BUFx24_ASAP7_75t_SL)
        1    4.6337    0.0087    0.0163    0.1634 ^ delaybuf_6_/Y (BUFx24_ASAP7_75t_SL)
        1    2.9057    0.0082    0.0161    0.1795 ^ clkbuf_regs_0_/Y (BUFx24_ASAP7_75t_SL)
        4   22.5618    0.0134    0.0162    0.1958 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_SL)
       10   14.1441    0.0108    0.0224    0.2182 ^ clkbuf_2_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                       0.0179    0.0050    0.2231 ^ u_control/reset_port$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    8.2244    0.0494    0.0506    0.2737 v u_control/reset_port$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        6   20.6549    0.1026    0.0539    0.3277 v u_control/_369_/Y (OR3x1_ASAP7_75t_SL)
        5   20.6142    0.1358    0.0996    0.4273 ^ u_control/_412_/Y (INVx1_ASAP7_75t_SL)
        2    9.6561    0.0328    0.0441    0.4714 ^ u_loader/_2027_/Y (AND2x2_ASAP7_75t_SL)
        1   10.1809    0.0289    0.0305    0.5019 ^ output166/Y (BUFx2_ASAP7_75t_SL)
                       0.0290    0.0009    0.5028 ^ tower_ready (out)
                                           0.5028   data arrival time
   
                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    2.9606    0.0090    0.0026    1.2526 ^ clk (in)
        2   21.0609    0.0096    0.0151    1.2677 ^ clock_port2397/Y (BUFx24_ASAP7_75t_SL)
        2   19.5692    0.0178    0.0511    1.3188 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   12.5259    0.0097    0.0194    1.3382 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   56.4893    0.0282    0.0224    1.3606 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   18.9122    0.0151    0.0365    1.3971 ^ clkbuf_leaf_15_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    8.3238    0.0149    0.0181    1.4152 ^ g_lane_gate[0].u_gate/u_cell_clone7/GCLK (ICGx4_ASAP7_75t_SL)
        2    9.4915    0.0106    0.0174    1.4326 ^ clkbuf_0_lane_clk[0]_clone7/Y (BUFx24_ASAP7_75t_SL)
        6   18.8879    0.0137    0.0189    1.4516 ^ clkbuf_1_1__f_lane_clk[0]_clone7/Y (BUFx24_ASAP7_75t_SL)
       15   10.2851    0.0154    0.0201    1.4716 ^ g_lane[0].u_lane/_09965_/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0156    0.0012    1.4728 ^ g_lane[0].u_lane/energy[267]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0380    1.4348   clock uncertainty
                                 0.0000    1.4348   clock reconvergence pessimism
                                -0.6000    0.8348   output external delay
                                           0.8348   data required time
   -------------------------------------------------------------------------------------
                                           0.8348   data required time
                                          -0.5028   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3320   slack (MET)

hold at SS, mode func
---------------------

::

   Startpoint: g_lane[0].u_lane/g_slot[0].u_share/written[33]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[0].u_lane/g_slot[0].u_share/written[44]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    1.9196    0.0145    0.0031    0.0031 ^ clk (in)
        2   19.8126    0.0147    0.0212    0.0243 ^ clock_port2397/Y (BUFx24_ASAP7_75t_SL)
        2   17.4004    0.0237    0.0559    0.0802 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   14.2060    0.0189    0.0297    0.1100 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   59.3426    0.0529    0.0311    0.1411 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        5   10.7286    0.0184    0.0447    0.1857 ^ clkbuf_leaf_11_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    5.6305    0.0206    0.0273    0.2130 ^ g_lane[0].u_lane/g_slot[0].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        1    1.8608    0.0113    0.0227    0.2357 ^ clkbuf_regs_4_/Y (BUFx24_ASAP7_75t_SL)
        2    3.9848    0.0121    0.0199    0.2556 ^ clkbuf_0_g_lane[0].u_lane/g_slot[0].slot_clk_regs/Y (BUFx24_ASAP7_75t_SL)
       10    4.6508    0.0125    0.0205    0.2761 ^ clkbuf_1_0__f_g_lane[0].u_lane/g_slot[0].slot_clk_regs/Y (BUFx24_ASAP7_75t_SL)
                       0.0125    0.0002    0.2763 ^ g_lane[0].u_lane/g_slot[0].u_share/written[33]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        3    1.9324    0.0366    0.0604    0.3367 v g_lane[0].u_lane/g_slot[0].u_share/written[33]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0366    0.0003    0.3370 v g_lane[0].u_lane/g_slot[0].u_share/written[44]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3370   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4673    0.0160    0.0044    0.0044 ^ clk (in)
        2   20.4917    0.0148    0.0239    0.0282 ^ clock_port2397/Y (BUFx24_ASAP7_75t_SL)
        2   18.5871    0.0244    0.0636    0.0918 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   15.3927    0.0200    0.0342    0.1260 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   66.5721    0.0586    0.0362    0.1622 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   13.9849    0.0208    0.0449    0.2070 ^ clkbuf_leaf_12_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    0.7529    0.0102    0.0253    0.2324 ^ clock_delay2598/Y (BUFx2_ASAP7_75t_L)
        1    2.2928    0.0187    0.0242    0.2566 ^ clock_delay2597/Y (BUFx2_ASAP7_75t_L)
        1    2.5206    0.0127    0.0206    0.2772 ^ g_lane[0].u_lane/g_slot[0].u_slot_gate/u_cell_clone1/GCLK (ICGx4_ASAP7_75t_SL)
        2    5.0119    0.0127    0.0228    0.3000 ^ clkbuf_0_g_lane[0].u_lane/g_slot[0].slot_clk_clone1/Y (BUFx24_ASAP7_75t_SL)
       12    6.9525    0.0138    0.0234    0.3234 ^ clkbuf_1_0__f_g_lane[0].u_lane/g_slot[0].slot_clk_clone1/Y (BUFx24_ASAP7_75t_SL)
                       0.0140    0.0013    0.3248 ^ g_lane[0].u_lane/g_slot[0].u_share/written[44]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.3348   clock uncertainty
                                -0.0211    0.3136   clock reconvergence pessimism
                                 0.0044    0.3181   library hold time
                                           0.3181   data required time
   -------------------------------------------------------------------------------------
                                           0.3181   data required time
                                          -0.3370   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0189   slack (MET)

hold at FF, mode func
---------------------

::

   Startpoint: u_loader/u_lister/word_seed[14]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_tower[0].g_parity[0].u_ram/u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4221    0.0082    0.0020    0.0020 ^ clk (in)
        2   20.4071    0.0096    0.0135    0.0155 ^ clock_port2397/Y (BUFx24_ASAP7_75t_SL)
        2   18.3815    0.0173    0.0450    0.0604 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   15.1871    0.0120    0.0217    0.0821 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   65.1020    0.0311    0.0193    0.1015 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        5   11.9124    0.0125    0.0336    0.1351 ^ clkbuf_leaf_10_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.4631    0.0070    0.0125    0.1476 ^ u_loader_gate/u_cell_clone5/GCLK (ICGx4_ASAP7_75t_SL)
        2    7.1622    0.0096    0.0137    0.1613 ^ clkbuf_0_loader_clk_clone5/Y (BUFx24_ASAP7_75t_SL)
        6   14.5712    0.0120    0.0163    0.1776 ^ clkbuf_1_1__f_loader_clk_clone5/Y (BUFx24_ASAP7_75t_SL)
       16    9.2252    0.0146    0.0159    0.1935 ^ u_loader/u_lister/_4808__clone17/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0147    0.0006    0.1942 ^ u_loader/u_lister/word_seed[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    4.8490    0.0349    0.0404    0.2346 ^ u_loader/u_lister/word_seed[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2   11.0518    0.0622    0.0381    0.2727 v u_loader/u_lister/_4694_/Y (INVx1_ASAP7_75t_R)
                       0.0467    0.0009    0.2736 v g_tower[0].g_parity[0].u_ram/u_macro/wd_in[32] (fakeram7_128x64)
                                           0.2736   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   21.0609    0.0096    0.0151    0.0177 ^ clock_port2397/Y (BUFx24_ASAP7_75t_SL)
        2   19.5692    0.0178    0.0511    0.0688 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   16.3748    0.0126    0.0249    0.0938 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   72.4059    0.0342    0.0225    0.1162 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        5   12.6621    0.0133    0.0430    0.1592 ^ clkbuf_leaf_11_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    0.6561    0.0051    0.0137    0.1730 ^ g_tower[0].g_parity[0].u_ram/u_gate/clock_delay2595/Y (BUFx2_ASAP7_75t_L)
        1    0.6332    0.0048    0.0104    0.1834 ^ g_tower[0].g_parity[0].u_ram/u_gate/clock_delay2596/Y (BUFx2_ASAP7_75t_L)
        1    2.5381    0.0097    0.0130    0.1964 ^ g_tower[0].g_parity[0].u_ram/u_gate/clock_delay2594/Y (BUFx2_ASAP7_75t_L)
        1   25.3286    0.0365    0.0238    0.2202 ^ g_tower[0].g_parity[0].u_ram/u_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0279    0.0029    0.2231 ^ g_tower[0].g_parity[0].u_ram/u_macro/clk (fakeram7_128x64)
                                 0.0100    0.2331   clock uncertainty
                                -0.0148    0.2184   clock reconvergence pessimism
                                 0.0500    0.2684   library hold time
                                           0.2684   data required time
   -------------------------------------------------------------------------------------
                                           0.2684   data required time
                                          -0.2736   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0052   slack (MET)

setup at SS, mode scan
----------------------

::

   Startpoint: u_control/core_rst_n$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cdc/u_core_alive/first_stage$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by pclk)
   Path Group: path delay
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0189    0.0000    0.0000 ^ u_control/core_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        4    6.8430    0.0810    0.0806    0.0806 ^ u_control/core_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        2   10.0115    0.0514    0.0429    0.1235 v u_control/_241_/Y (INVx4_ASAP7_75t_R)
       20   25.5497    0.0310    0.0493    0.1728 v load_slew1471/Y (BUFx16f_ASAP7_75t_R)
       14   21.9763    0.0317    0.0572    0.2300 v load_slew1464/Y (BUFx16f_ASAP7_75t_R)
       36   27.8503    0.0330    0.0695    0.2995 v wire1463/Y (BUFx16f_ASAP7_75t_R)
        1    0.6687    0.0142    0.0557    0.3552 v u_cdc/u_core_alive/_6_/Y (AND2x2_ASAP7_75t_L)
                       0.0142    0.0001    0.3552 v u_cdc/u_core_alive/first_stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           0.3552   data arrival time
   
                                 1.2500    1.2500   max_delay
                                -0.0201    1.2299   library setup time
                                           1.2299   data required time
   -------------------------------------------------------------------------------------
                                           1.2299   data required time
                                          -0.3552   data arrival time
   -------------------------------------------------------------------------------------
                                           0.8746   slack (MET)

setup at FF, mode scan
----------------------

::

   Startpoint: u_control/core_rst_n$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cdc/u_core_alive/first_stage$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by pclk)
   Path Group: path delay
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0135    0.0000    0.0000 ^ u_control/core_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        4    7.6405    0.0453    0.0448    0.0448 ^ u_control/core_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        2   10.8575    0.0280    0.0202    0.0651 v u_control/_241_/Y (INVx4_ASAP7_75t_R)
       20   28.6766    0.0135    0.0235    0.0886 v load_slew1471/Y (BUFx16f_ASAP7_75t_R)
       14   24.0700    0.0110    0.0377    0.1263 v load_slew1464/Y (BUFx16f_ASAP7_75t_R)
       36   32.2063    0.0152    0.0475    0.1738 v wire1463/Y (BUFx16f_ASAP7_75t_R)
        1    0.7795    0.0075    0.0438    0.2176 v u_cdc/u_core_alive/_6_/Y (AND2x2_ASAP7_75t_L)
                       0.0075    0.0001    0.2177 v u_cdc/u_core_alive/first_stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           0.2177   data arrival time
   
                                 1.2500    1.2500   max_delay
                                -0.0104    1.2396   library setup time
                                           1.2396   data required time
   -------------------------------------------------------------------------------------
                                           1.2396   data required time
                                          -0.2177   data arrival time
   -------------------------------------------------------------------------------------
                                           1.0220   slack (MET)

hold at SS, mode scan
---------------------

::

   Startpoint: g_lane[0].u_lane/g_slot[0].u_share/written[33]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[0].u_lane/g_slot[0].u_share/written[44]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    1.9196    0.0145    0.0031    0.0031 ^ clk (in)
        2   19.8126    0.0147    0.0212    0.0243 ^ clock_port2397/Y (BUFx24_ASAP7_75t_SL)
        2   17.4004    0.0237    0.0559    0.0802 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   14.2060    0.0189    0.0297    0.1100 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   59.3426    0.0529    0.0311    0.1411 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        5   10.7286    0.0184    0.0447    0.1857 ^ clkbuf_leaf_11_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    5.6305    0.0206    0.0273    0.2130 ^ g_lane[0].u_lane/g_slot[0].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        1    1.8608    0.0113    0.0227    0.2357 ^ clkbuf_regs_4_/Y (BUFx24_ASAP7_75t_SL)
        2    3.9848    0.0121    0.0199    0.2556 ^ clkbuf_0_g_lane[0].u_lane/g_slot[0].slot_clk_regs/Y (BUFx24_ASAP7_75t_SL)
       10    4.6508    0.0125    0.0205    0.2761 ^ clkbuf_1_0__f_g_lane[0].u_lane/g_slot[0].slot_clk_regs/Y (BUFx24_ASAP7_75t_SL)
                       0.0125    0.0002    0.2763 ^ g_lane[0].u_lane/g_slot[0].u_share/written[33]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        3    1.9324    0.0366    0.0604    0.3367 v g_lane[0].u_lane/g_slot[0].u_share/written[33]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0366    0.0003    0.3370 v g_lane[0].u_lane/g_slot[0].u_share/written[44]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3370   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4673    0.0160    0.0044    0.0044 ^ clk (in)
        2   20.4917    0.0148    0.0239    0.0282 ^ clock_port2397/Y (BUFx24_ASAP7_75t_SL)
        2   18.5871    0.0244    0.0636    0.0918 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   15.3927    0.0200    0.0342    0.1260 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   66.5721    0.0586    0.0362    0.1622 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   13.9849    0.0208    0.0449    0.2070 ^ clkbuf_leaf_12_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    0.7529    0.0102    0.0253    0.2324 ^ clock_delay2598/Y (BUFx2_ASAP7_75t_L)
        1    2.2928    0.0187    0.0242    0.2566 ^ clock_delay2597/Y (BUFx2_ASAP7_75t_L)
        1    2.5206    0.0127    0.0206    0.2772 ^ g_lane[0].u_lane/g_slot[0].u_slot_gate/u_cell_clone1/GCLK (ICGx4_ASAP7_75t_SL)
        2    5.0119    0.0127    0.0228    0.3000 ^ clkbuf_0_g_lane[0].u_lane/g_slot[0].slot_clk_clone1/Y (BUFx24_ASAP7_75t_SL)
       12    6.9525    0.0138    0.0234    0.3234 ^ clkbuf_1_0__f_g_lane[0].u_lane/g_slot[0].slot_clk_clone1/Y (BUFx24_ASAP7_75t_SL)
                       0.0140    0.0013    0.3248 ^ g_lane[0].u_lane/g_slot[0].u_share/written[44]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.3348   clock uncertainty
                                -0.0211    0.3136   clock reconvergence pessimism
                                 0.0044    0.3181   library hold time
                                           0.3181   data required time
   -------------------------------------------------------------------------------------
                                           0.3181   data required time
                                          -0.3370   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0189   slack (MET)

hold at FF, mode scan
---------------------

::

   Startpoint: u_loader/u_lister/word_seed[14]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_tower[0].g_parity[0].u_ram/u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4221    0.0082    0.0020    0.0020 ^ clk (in)
        2   20.4071    0.0096    0.0135    0.0155 ^ clock_port2397/Y (BUFx24_ASAP7_75t_SL)
        2   18.3815    0.0173    0.0450    0.0604 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   15.1871    0.0120    0.0217    0.0821 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   65.1020    0.0311    0.0193    0.1015 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        5   11.9124    0.0125    0.0336    0.1351 ^ clkbuf_leaf_10_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.4631    0.0070    0.0125    0.1476 ^ u_loader_gate/u_cell_clone5/GCLK (ICGx4_ASAP7_75t_SL)
        2    7.1622    0.0096    0.0137    0.1613 ^ clkbuf_0_loader_clk_clone5/Y (BUFx24_ASAP7_75t_SL)
        6   14.5712    0.0120    0.0163    0.1776 ^ clkbuf_1_1__f_loader_clk_clone5/Y (BUFx24_ASAP7_75t_SL)
       16    9.2252    0.0146    0.0159    0.1935 ^ u_loader/u_lister/_4808__clone17/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0147    0.0006    0.1942 ^ u_loader/u_lister/word_seed[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    4.8490    0.0349    0.0404    0.2346 ^ u_loader/u_lister/word_seed[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2   11.0518    0.0622    0.0381    0.2727 v u_loader/u_lister/_4694_/Y (INVx1_ASAP7_75t_R)
                       0.0467    0.0009    0.2736 v g_tower[0].g_parity[0].u_ram/u_macro/wd_in[32] (fakeram7_128x64)
                                           0.2736   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   21.0609    0.0096    0.0151    0.0177 ^ clock_port2397/Y (BUFx24_ASAP7_75t_SL)
        2   19.5692    0.0178    0.0511    0.0688 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   16.3748    0.0126    0.0249    0.0938 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   72.4059    0.0342    0.0225    0.1162 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        5   12.6621    0.0133    0.0430    0.1592 ^ clkbuf_leaf_11_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    0.6561    0.0051    0.0137    0.1730 ^ g_tower[0].g_parity[0].u_ram/u_gate/clock_delay2595/Y (BUFx2_ASAP7_75t_L)
        1    0.6332    0.0048    0.0104    0.1834 ^ g_tower[0].g_parity[0].u_ram/u_gate/clock_delay2596/Y (BUFx2_ASAP7_75t_L)
        1    2.5381    0.0097    0.0130    0.1964 ^ g_tower[0].g_parity[0].u_ram/u_gate/clock_delay2594/Y (BUFx2_ASAP7_75t_L)
        1   25.3286    0.0365    0.0238    0.2202 ^ g_tower[0].g_parity[0].u_ram/u_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0279    0.0029    0.2231 ^ g_tower[0].g_parity[0].u_ram/u_macro/clk (fakeram7_128x64)
                                 0.0100    0.2331   clock uncertainty
                                -0.0148    0.2184   clock reconvergence pessimism
                                 0.0500    0.2684   library hold time
                                           0.2684   data required time
   -------------------------------------------------------------------------------------
                                           0.2684   data required time
                                          -0.2736   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0052   slack (MET)

The 20 worst setup endpoints at SS
----------------------------------

``make setup-endpoints`` on the final database with the sign-off's ``SS.spef``: each endpoint's worst path, the hold cells and
repair repeaters on it with their delay (arc and the wire it drives), and the skew (capture less launch clock arrival, without
CRPR). Slack and delays in ps.

=======================================================================  ==========  ===============================================================  ==========  =========  =========  ==============  =========
endpoint                                                                 slack (ps)  startpoint                                                       hold cells  hold (ps)  repeaters  repeaters (ps)  skew (ps)
=======================================================================  ==========  ===============================================================  ==========  =========  =========  ==============  =========
``g_lane[0].u_lane/g_slot[2].u_share/share_low[23]$_DFFE_PP_/D``         +107.3      ``g_lane[0].u_lane/energy[274]$_DFFE_PP_/QN``                    none        0.0        3          245.6           -50.8
``tower_ready``                                                          +108.2      ``u_control/reset_port$_DFF_P_/QN``                              none        0.0        0          0.0             no clock
``g_lane[1].u_lane/g_slot[2].u_share/centroid_x[4]$_DFFE_PP_/D``         +109.8      ``u_control/parity_copy[11]$_SDFFE_PN0P_/QN``                    none        0.0        7          360.9           -54.3
``g_lane[1].u_lane/g_slot[1].u_share/share_high[21]$_DFFE_PP_/D``        +110.6      ``g_lane[1].u_lane/g_slot[1].u_share/valid[19]$_SDFF_PN0_/QN``   none        0.0        3          213.4           -14.2
``g_lane[0].u_lane/g_slot[2].u_share/fraction_partial[22]$_DFFE_PP_/D``  +111.7      ``g_lane[0].u_lane/quotient[148]$_DFFE_PP_/QN``                  none        0.0        3          237.6           -54.3
``g_lane[0].u_lane/g_slot[2].u_share/fraction_partial[21]$_DFFE_PP_/D``  +111.9      ``g_lane[0].u_lane/quotient[148]$_DFFE_PP_/QN``                  none        0.0        3          237.6           -56.5
``g_lane[1].u_lane/g_slot[2].u_share/centroid_x[5]$_DFFE_PP_/D``         +113.9      ``u_control/parity_copy[11]$_SDFFE_PN0P_/QN``                    none        0.0        4          239.6           -54.1
``g_lane[0].u_lane/g_slot[2].u_share/share_high[21]$_DFFE_PP_/D``        +114.5      ``g_lane[0].u_lane/energy[283]$_DFFE_PP_/QN``                    none        0.0        2          147.6           -52.3
``g_lane[1].u_lane/g_slot[2].u_share/centroid_y[3]$_DFFE_PP_/D``         +116.0      ``u_control/parity_copy[11]$_SDFFE_PN0P_/QN``                    none        0.0        7          362.6           -54.2
``g_lane[1].u_lane/g_slot[1].u_share/share_high[22]$_DFFE_PP_/D``        +116.9      ``g_lane[1].u_lane/g_slot[1].u_share/valid[19]$_SDFF_PN0_/QN``   none        0.0        3          213.4           -19.6
``g_lane[1].u_lane/g_slot[1].u_share/share_low[22]$_DFFE_PP_/D``         +118.8      ``g_lane[1].u_lane/g_slot[1].u_share/valid[19]$_SDFF_PN0_/QN``   none        0.0        3          204.7           -39.1
``g_lane[1].u_lane/g_slot[2].u_share/seed_col[1]$_DFFE_PP_/D``           +118.9      ``u_control/parity_copy[11]$_SDFFE_PN0P_/QN``                    none        0.0        7          360.3           -52.4
``g_lane[0].u_lane/g_slot[1].u_share/share_high[22]$_DFFE_PP_/D``        +119.0      ``g_lane[0].u_lane/energy[281]$_DFFE_PP_/QN``                    none        0.0        2          163.9           -61.5
``g_lane[1].u_lane/g_slot[1].u_share/u_bank/u_macro/wdata_in[19]``       +120.1      ``g_lane[1].u_lane/g_slot[1].u_share/older_hit$_DFFE_PP_/QN``    none        0.0        4          178.6           -43.5
``g_lane[1].u_lane/g_slot[1].u_share/share_high[20]$_DFFE_PP_/D``        +120.2      ``g_lane[1].u_lane/g_slot[1].u_share/valid[19]$_SDFF_PN0_/QN``   none        0.0        3          213.4           -19.7
``g_lane[0].u_lane/g_slot[2].u_share/fraction_partial[23]$_DFFE_PP_/D``  +120.8      ``g_lane[0].u_lane/quotient[148]$_DFFE_PP_/QN``                  none        0.0        3          237.6           -54.1
``g_lane[1].u_lane/g_slot[2].u_share/seed_col[0]$_DFFE_PP_/D``           +120.9      ``u_control/parity_copy[11]$_SDFFE_PN0P_/QN``                    none        0.0        5          281.2           -52.4
``g_lane[1].u_lane/g_slot[1].u_share/u_bank/u_macro/wdata_in[41]``       +121.2      ``g_lane[1].u_lane/g_slot[1].u_share/older_hit$_DFFE_PP_/QN``    none        0.0        4          178.6           -43.5
``g_lane[0].u_lane/g_slot[2].u_share/u_bank/u_macro/wdata_in[14]``       +121.7      ``g_lane[0].u_lane/g_slot[2].u_share/younger_hit$_DFFE_PP_/QN``  hold5165    181.3      3          181.1           -17.5
``g_lane[0].u_lane/g_slot[2].u_share/fraction_partial[18]$_DFFE_PP_/D``  +122.7      ``g_lane[0].u_lane/quotient[148]$_DFFE_PP_/QN``                  none        0.0        3          237.6           -57.2
=======================================================================  ==========  ===============================================================  ==========  =========  =========  ==============  =========
