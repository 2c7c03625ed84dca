==================================
Worst paths of release 1.5, routed
==================================

Excerpts of the sign-off's own path reports (``build/signoff/timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``) of the release
1.5 clean run, on its final database with the sign-off's extraction: the path of least slack in each report, for setup at SS
and hold at FF in each mode. Times in ns, capacitance in fF. Cut from the reports unchanged.

setup at SS, mode func
----------------------

::

   Startpoint: u_control/process_parity$_SDFFE_PN0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[1].u_lane/g_slot[1].u_share/centroid_x[5]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4673    0.0160    0.0044    0.0044 ^ clk (in)
        2   21.9430    0.0156    0.0242    0.0286 ^ clock_port2361/Y (BUFx24_ASAP7_75t_SL)
        1    3.3677    0.0125    0.0306    0.0592 ^ delaybuf_0_/Y (BUFx24_ASAP7_75t_SL)
        1    3.8463    0.0121    0.0231    0.0823 ^ delaybuf_1_/Y (BUFx24_ASAP7_75t_SL)
        1    4.1671    0.0123    0.0233    0.1056 ^ delaybuf_2_/Y (BUFx24_ASAP7_75t_SL)
        1    3.7293    0.0121    0.0235    0.1291 ^ delaybuf_3_/Y (BUFx24_ASAP7_75t_SL)
        1    3.6570    0.0120    0.0232    0.1523 ^ delaybuf_4_/Y (BUFx24_ASAP7_75t_SL)
        1    3.8673    0.0121    0.0231    0.1754 ^ delaybuf_5_/Y (BUFx24_ASAP7_75t_SL)
        1    3.8589    0.0121    0.0232    0.1985 ^ delaybuf_6_/Y (BUFx24_ASAP7_75t_SL)
        1    3.7824    0.0121    0.0231    0.2217 ^ delaybuf_7_/Y (BUFx24_ASAP7_75t_SL)
        1    2.4164    0.0113    0.0228    0.2445 ^ clkbuf_regs_0_/Y (BUFx24_ASAP7_75t_SL)
        4   21.3757    0.0216    0.0248    0.2693 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_SL)
       11   19.4708    0.0225    0.0323    0.3016 ^ clkbuf_2_2_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                       0.0239    0.0030    0.3046 ^ u_control/process_parity$_SDFFE_PN0P_/CLK (SDFHx4_ASAP7_75t_SL)
        2    1.3115    0.0169    0.0457    0.3503 ^ u_control/process_parity$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_SL)
        1    0.9030    0.0115    0.0238    0.3741 ^ u_control/hold9110/Y (BUFx4_ASAP7_75t_SL)
        1    0.6848    0.0109    0.0221    0.3962 ^ u_control/hold8746/Y (BUFx4_ASAP7_75t_SL)
        1    7.5381    0.0269    0.0310    0.4272 ^ u_control/hold5708/Y (BUFx4_ASAP7_75t_SL)
       41   43.1045    0.0401    0.0160    0.4432 v u_control/_202_/Y (INVx13_ASAP7_75t_SL)
       15   17.5887    0.0234    0.0557    0.4989 v load_slew1425/Y (BUFx24_ASAP7_75t_SL)
       80   74.5548    0.0272    0.0418    0.5406 v wire8457/Y (BUFx24_ASAP7_75t_SL)
        4    6.4589    0.0291    0.1086    0.6492 v load_slew1424/Y (BUFx24_ASAP7_75t_SL)
       46   64.7634    0.0246    0.0319    0.6810 v wire8448/Y (BUFx16f_ASAP7_75t_SL)
        2    6.5897    0.0300    0.1150    0.7960 v wire1421/Y (BUFx24_ASAP7_75t_SL)
        3   16.3731    0.0441    0.0244    0.8204 ^ _234_/Y (INVx5_ASAP7_75t_SL)
       64   41.1927    0.0397    0.0387    0.8591 ^ load_slew1416/Y (BUFx16f_ASAP7_75t_SL)
        2   14.1066    0.0836    0.0645    0.9236 ^ _318_/Y (AO21x2_ASAP7_75t_SL)
       18   20.8298    0.0247    0.0466    0.9702 ^ load_slew1259/Y (BUFx16f_ASAP7_75t_SL)
       11   23.7420    0.0291    0.0536    1.0238 ^ load_slew1258/Y (BUFx16f_ASAP7_75t_L)
       26   29.4756    0.0695    0.0340    1.0578 v u_centroid_table/_08507_/Y (INVx4_ASAP7_75t_SL)
        9   19.9034    0.0961    0.1161    1.1739 v u_centroid_table/_08528_/Y (OR4x2_ASAP7_75t_SL)
        7   15.6271    0.0352    0.0482    1.2221 v u_centroid_table/load_slew3763/Y (BUFx6f_ASAP7_75t_L)
        1    0.7457    0.0201    0.0488    1.2708 v u_centroid_table/_08998_/Y (OA22x2_ASAP7_75t_R)
        1    1.4037    0.0165    0.0271    1.2980 v u_centroid_table/_08999_/Y (AND4x1_ASAP7_75t_L)
        1    1.2670    0.0245    0.0146    1.3126 ^ u_centroid_table/_09000_/Y (NAND2x1_ASAP7_75t_SL)
        1   18.4768    0.2058    0.0851    1.3977 ^ u_centroid_table/_09001_/Y (OR3x1_ASAP7_75t_SL)
                       0.2218    0.0320    1.4297 ^ g_lane[1].u_lane/g_slot[1].u_share/centroid_x[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.4297   data arrival time

                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    1.9196    0.0145    0.0031    1.2531 ^ clk (in)
        2   20.8476    0.0153    0.0215    1.2745 ^ clock_port2361/Y (BUFx24_ASAP7_75t_SL)
        2   15.0100    0.0229    0.0561    1.3306 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2    9.8652    0.0148    0.0233    1.3539 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   49.3177    0.0450    0.0283    1.3822 ^ clkbuf_2_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   11.6314    0.0186    0.0407    1.4229 ^ clkbuf_leaf_31_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    5.8460    0.0209    0.0239    1.4469 ^ g_lane[1].u_lane/g_slot[1].u_slot_gate/u_cell_clone4/GCLK (ICGx4_ASAP7_75t_SL)
        2    5.6604    0.0134    0.0230    1.4698 ^ clkbuf_0_g_lane[1].u_lane/g_slot[1].slot_clk_clone4/Y (BUFx24_ASAP7_75t_SL)
        4    7.7013    0.0142    0.0218    1.4916 ^ clkbuf_1_1__f_g_lane[1].u_lane/g_slot[1].slot_clk_clone4/Y (BUFx24_ASAP7_75t_SL)
       14    7.1600    0.0217    0.0240    1.5156 ^ g_lane[1].u_lane/g_slot[1].u_share/_12816__clone2/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0218    0.0004    1.5160 ^ g_lane[1].u_lane/g_slot[1].u_share/centroid_x[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0380    1.4780   clock uncertainty
                                 0.0040    1.4820   clock reconvergence pessimism
                                -0.0459    1.4361   library setup time
                                           1.4361   data required time
   -------------------------------------------------------------------------------------
                                           1.4361   data required time
                                          -1.4297   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0064   slack (MET)

hold at FF, mode func
---------------------

::

   Startpoint: g_lane[0].u_lane/energy[229]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_control/lane_running[0]$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4221    0.0082    0.0020    0.0020 ^ clk (in)
        2   21.8525    0.0100    0.0137    0.0156 ^ clock_port2361/Y (BUFx24_ASAP7_75t_SL)
        2   15.9911    0.0170    0.0453    0.0610 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   10.8463    0.0091    0.0165    0.0774 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   61.2382    0.0307    0.0191    0.0966 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   13.7211    0.0124    0.0281    0.1247 ^ clkbuf_leaf_14_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.4819    0.0070    0.0128    0.1375 ^ g_lane_gate[0].u_gate/u_cell_clone8/GCLK (ICGx4_ASAP7_75t_SL)
        2    5.4282    0.0090    0.0134    0.1509 ^ clkbuf_0_lane_clk[0]_clone8/Y (BUFx24_ASAP7_75t_SL)
        1    2.3836    0.0094    0.0127    0.1636 ^ clock_delay2919/Y (BUFx2_ASAP7_75t_L)
        2    9.0436    0.0102    0.0142    0.1778 ^ clkbuf_1_0__f_lane_clk[0]_clone8/Y (BUFx24_ASAP7_75t_SL)
        8    4.1728    0.0101    0.0130    0.1908 ^ g_lane[0].u_lane/_9217__clone7/GCLK (ICGx3_ASAP7_75t_SL)
                       0.0101    0.0002    0.1910 ^ g_lane[0].u_lane/energy[229]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2   10.7235    0.0601    0.0502    0.2412 v g_lane[0].u_lane/energy[229]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0612    0.0041    0.2453 v u_control/lane_running[0]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2453   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   22.9295    0.0101    0.0153    0.0179 ^ clock_port2361/Y (BUFx24_ASAP7_75t_SL)
        1    3.8610    0.0091    0.0222    0.0401 ^ delaybuf_0_/Y (BUFx24_ASAP7_75t_SL)
        1    4.3395    0.0087    0.0160    0.0561 ^ delaybuf_1_/Y (BUFx24_ASAP7_75t_SL)
        1    4.6604    0.0087    0.0162    0.0724 ^ delaybuf_2_/Y (BUFx24_ASAP7_75t_SL)
        1    4.2226    0.0086    0.0164    0.0888 ^ delaybuf_3_/Y (BUFx24_ASAP7_75t_SL)
        1    4.1503    0.0086    0.0162    0.1050 ^ delaybuf_4_/Y (BUFx24_ASAP7_75t_SL)
        1    4.3606    0.0087    0.0160    0.1210 ^ delaybuf_5_/Y (BUFx24_ASAP7_75t_SL)
        1    4.3522    0.0087    0.0161    0.1370 ^ delaybuf_6_/Y (BUFx24_ASAP7_75t_SL)
        1    4.2757    0.0086    0.0161    0.1531 ^ delaybuf_7_/Y (BUFx24_ASAP7_75t_SL)
        1    2.9097    0.0081    0.0159    0.1690 ^ clkbuf_regs_0_/Y (BUFx24_ASAP7_75t_SL)
        4   22.9247    0.0132    0.0162    0.1852 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_SL)
       10   11.0584    0.0103    0.0253    0.2104 ^ clkbuf_2_3_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        5    4.1035    0.0106    0.0191    0.2296 ^ clock_delay2422/Y (BUFx4_ASAP7_75t_L)
                       0.0107    0.0003    0.2299 ^ u_control/lane_running[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2399   clock uncertainty
                                -0.0023    0.2375   clock reconvergence pessimism
                                 0.0020    0.2395   library hold time
                                           0.2395   data required time
   -------------------------------------------------------------------------------------
                                           0.2395   data required time
                                          -0.2453   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0058   slack (MET)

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
                       0.0252    0.0000    0.0000 ^ u_control/core_rst_n$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
        2    2.5545    0.0460    0.1076    0.1076 v u_control/core_rst_n$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
        5   12.3223    0.0231    0.0407    0.1484 v wire8482/Y (BUFx10_ASAP7_75t_L)
       12   27.7622    0.0926    0.0444    0.1928 ^ u_control/_190_/Y (INVx4_ASAP7_75t_L)
        1    0.5423    0.0147    0.0457    0.2385 ^ u_cdc/u_core_alive/_6_/Y (AND2x2_ASAP7_75t_L)
                       0.0147    0.0000    0.2385 ^ u_cdc/u_core_alive/first_stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           0.2385   data arrival time

                                 1.2500    1.2500   max_delay
                                -0.0254    1.2246   library setup time
                                           1.2246   data required time
   -------------------------------------------------------------------------------------
                                           1.2246   data required time
                                          -0.2385   data arrival time
   -------------------------------------------------------------------------------------
                                           0.9861   slack (MET)

hold at FF, mode scan
---------------------

::

   Startpoint: g_lane[0].u_lane/energy[229]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_control/lane_running[0]$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4221    0.0082    0.0020    0.0020 ^ clk (in)
        2   21.8525    0.0100    0.0137    0.0156 ^ clock_port2361/Y (BUFx24_ASAP7_75t_SL)
        2   15.9911    0.0170    0.0453    0.0610 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   10.8463    0.0091    0.0165    0.0774 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   61.2382    0.0307    0.0191    0.0966 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   13.7211    0.0124    0.0281    0.1247 ^ clkbuf_leaf_14_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.4819    0.0070    0.0128    0.1375 ^ g_lane_gate[0].u_gate/u_cell_clone8/GCLK (ICGx4_ASAP7_75t_SL)
        2    5.4282    0.0090    0.0134    0.1509 ^ clkbuf_0_lane_clk[0]_clone8/Y (BUFx24_ASAP7_75t_SL)
        1    2.3836    0.0094    0.0127    0.1636 ^ clock_delay2919/Y (BUFx2_ASAP7_75t_L)
        2    9.0436    0.0102    0.0142    0.1778 ^ clkbuf_1_0__f_lane_clk[0]_clone8/Y (BUFx24_ASAP7_75t_SL)
        8    4.1728    0.0101    0.0130    0.1908 ^ g_lane[0].u_lane/_9217__clone7/GCLK (ICGx3_ASAP7_75t_SL)
                       0.0101    0.0002    0.1910 ^ g_lane[0].u_lane/energy[229]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2   10.7235    0.0601    0.0502    0.2412 v g_lane[0].u_lane/energy[229]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0612    0.0041    0.2453 v u_control/lane_running[0]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2453   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   22.9295    0.0101    0.0153    0.0179 ^ clock_port2361/Y (BUFx24_ASAP7_75t_SL)
        1    3.8610    0.0091    0.0222    0.0401 ^ delaybuf_0_/Y (BUFx24_ASAP7_75t_SL)
        1    4.3395    0.0087    0.0160    0.0561 ^ delaybuf_1_/Y (BUFx24_ASAP7_75t_SL)
        1    4.6604    0.0087    0.0162    0.0724 ^ delaybuf_2_/Y (BUFx24_ASAP7_75t_SL)
        1    4.2226    0.0086    0.0164    0.0888 ^ delaybuf_3_/Y (BUFx24_ASAP7_75t_SL)
        1    4.1503    0.0086    0.0162    0.1050 ^ delaybuf_4_/Y (BUFx24_ASAP7_75t_SL)
        1    4.3606    0.0087    0.0160    0.1210 ^ delaybuf_5_/Y (BUFx24_ASAP7_75t_SL)
        1    4.3522    0.0087    0.0161    0.1370 ^ delaybuf_6_/Y (BUFx24_ASAP7_75t_SL)
        1    4.2757    0.0086    0.0161    0.1531 ^ delaybuf_7_/Y (BUFx24_ASAP7_75t_SL)
        1    2.9097    0.0081    0.0159    0.1690 ^ clkbuf_regs_0_/Y (BUFx24_ASAP7_75t_SL)
        4   22.9247    0.0132    0.0162    0.1852 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_SL)
       10   11.0584    0.0103    0.0253    0.2104 ^ clkbuf_2_3_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        5    4.1035    0.0106    0.0191    0.2296 ^ clock_delay2422/Y (BUFx4_ASAP7_75t_L)
                       0.0107    0.0003    0.2299 ^ u_control/lane_running[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2399   clock uncertainty
                                -0.0023    0.2375   clock reconvergence pessimism
                                 0.0020    0.2395   library hold time
                                           0.2395   data required time
   -------------------------------------------------------------------------------------
                                           0.2395   data required time
                                          -0.2453   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0058   slack (MET)
