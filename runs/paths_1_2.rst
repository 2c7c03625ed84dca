==================================
Worst paths of release 1.2, routed
==================================

Excerpts of the sign-off's own path reports (``build/signoff/timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``) of the release
1.2 clean run, on its final database with the sign-off's extraction: the path of least slack in each report, for setup at SS
and hold at FF in each mode. Times in ns, capacitance in fF. Cut from the reports unchanged.

setup at SS, mode func
----------------------

::

   Startpoint: g_lane[1].u_lane/quotient[149]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[1].u_lane/g_slot[1].u_share/fraction_partial[24]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4673    0.0160    0.0044    0.0044 ^ clk (in)
        2   23.5984    0.0156    0.0242    0.0286 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   20.8034    0.0261    0.0681    0.0967 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   11.9386    0.0173    0.0341    0.1308 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   55.7408    0.0501    0.0345    0.1652 ^ clkbuf_2_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   13.5577    0.0204    0.0495    0.2148 ^ clkbuf_leaf_32_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.4746    0.0127    0.0224    0.2372 ^ g_lane_gate[1].u_gate/u_cell_clone8/GCLK (ICGx4_ASAP7_75t_SL)
        2    9.2565    0.0149    0.0236    0.2608 ^ clkbuf_0_lane_clk[1]_clone8/Y (BUFx24_ASAP7_75t_SL)
        2    6.9109    0.0138    0.0254    0.2862 ^ clkbuf_1_0__f_lane_clk[1]_clone8/Y (BUFx24_ASAP7_75t_SL)
       11    9.9821    0.0393    0.0313    0.3174 ^ g_lane[1].u_lane/_10107__clone2/GCLK (ICGx3_ASAP7_75t_SL)
                       0.0394    0.0013    0.3188 ^ g_lane[1].u_lane/quotient[149]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2   14.1159    0.1717    0.1736    0.4923 v g_lane[1].u_lane/quotient[149]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       19   19.0996    0.2342    0.1392    0.6315 ^ g_lane[1].u_lane/_09726_/Y (INVx1_ASAP7_75t_SL)
       10    8.5666    0.0425    0.0549    0.6864 ^ g_lane[1].u_lane/g_slot[1].u_share/_06896_/Y (BUFx3_ASAP7_75t_SL)
        2    4.2802    0.0526    0.0455    0.7319 v g_lane[1].u_lane/g_slot[1].u_share/_06982_/Y (INVx1_ASAP7_75t_R)
        2    1.9831    0.0221    0.0396    0.7715 v g_lane[1].u_lane/g_slot[1].u_share/_07368_/Y (OA211x2_ASAP7_75t_SL)
        2    1.8681    0.0225    0.0339    0.8054 v g_lane[1].u_lane/g_slot[1].u_share/_07370_/Y (OR3x1_ASAP7_75t_SL)
        2    2.0308    0.0315    0.0220    0.8274 ^ g_lane[1].u_lane/g_slot[1].u_share/_07372_/Y (NAND2x1_ASAP7_75t_SL)
        2    2.6327    0.0192    0.0392    0.8666 v g_lane[1].u_lane/g_slot[1].u_share/_07373_/Y (XNOR2x2_ASAP7_75t_SL)
        3    2.5727    0.0269    0.0262    0.8928 v g_lane[1].u_lane/g_slot[1].u_share/_07390_/Y (XNOR2x1_ASAP7_75t_SL)
        1    0.7453    0.0154    0.0382    0.9310 v g_lane[1].u_lane/g_slot[1].u_share/_07402_/Y (AO21x1_ASAP7_75t_R)
        1    0.6664    0.0146    0.0380    0.9690 v g_lane[1].u_lane/g_slot[1].u_share/_07406_/Y (OA21x2_ASAP7_75t_R)
        2    2.0922    0.0170    0.0285    0.9975 v g_lane[1].u_lane/g_slot[1].u_share/_07486_/Y (MAJx2_ASAP7_75t_SL)
        3    2.9838    0.0255    0.0363    1.0339 v g_lane[1].u_lane/g_slot[1].u_share/_07536_/Y (OA211x2_ASAP7_75t_SL)
        4    2.7344    0.0248    0.0374    1.0713 v g_lane[1].u_lane/g_slot[1].u_share/_07558_/Y (OA211x2_ASAP7_75t_SL)
        2    1.6321    0.0145    0.0280    1.0993 v g_lane[1].u_lane/g_slot[1].u_share/_07561_/Y (OA21x2_ASAP7_75t_SL)
        5    4.2308    0.0280    0.0402    1.1395 v g_lane[1].u_lane/g_slot[1].u_share/_07569_/Y (OR3x2_ASAP7_75t_SL)
        1    0.7276    0.0183    0.0416    1.1811 v g_lane[1].u_lane/g_slot[1].u_share/_07570_/Y (OA211x2_ASAP7_75t_SL)
        2    2.5618    0.0274    0.0357    1.2168 v g_lane[1].u_lane/g_slot[1].u_share/_07582_/Y (OR3x1_ASAP7_75t_SL)
        4    8.3308    0.0421    0.0402    1.2570 v g_lane[1].u_lane/g_slot[1].u_share/_07584_/Y (OA21x2_ASAP7_75t_SL)
        1    2.1948    0.0155    0.0343    1.2913 v g_lane[1].u_lane/g_slot[1].u_share/_07585_/Y (AND3x2_ASAP7_75t_SL)
        6    7.5929    0.0479    0.0224    1.3137 ^ g_lane[1].u_lane/g_slot[1].u_share/_07586_/Y (NOR2x2_ASAP7_75t_SL)
        1    2.3956    0.0172    0.0344    1.3482 ^ g_lane[1].u_lane/g_slot[1].u_share/_07591_/Y (AND3x4_ASAP7_75t_SL)
        2    2.4712    0.0282    0.0171    1.3652 v g_lane[1].u_lane/g_slot[1].u_share/_07592_/Y (NOR3x2_ASAP7_75t_SL)
        2    1.9652    0.0323    0.0214    1.3867 ^ g_lane[1].u_lane/g_slot[1].u_share/_11065_/Y (OAI21x1_ASAP7_75t_SL)
        1    1.5060    0.0175    0.0305    1.4171 ^ g_lane[1].u_lane/g_slot[1].u_share/_11742_/Y (OA211x2_ASAP7_75t_SL)
        1    0.5933    0.0069    0.0154    1.4325 ^ g_lane[1].u_lane/g_slot[1].u_share/_11743_/Y (BUFx6f_ASAP7_75t_SL)
                       0.0069    0.0000    1.4325 ^ g_lane[1].u_lane/g_slot[1].u_share/fraction_partial[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.4325   data arrival time

                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    1.9196    0.0145    0.0031    1.2531 ^ clk (in)
        2   22.5030    0.0153    0.0215    1.2746 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   19.6167    0.0253    0.0600    1.3345 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   10.7518    0.0162    0.0296    1.3642 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   49.2137    0.0448    0.0294    1.3936 ^ clkbuf_2_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   10.9309    0.0178    0.0384    1.4320 ^ clkbuf_leaf_28_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    1.9677    0.0114    0.0192    1.4511 ^ g_lane[1].u_lane/g_slot[1].u_slot_gate/u_cell_clone12/GCLK (ICGx4_ASAP7_75t_SL)
        2    4.2042    0.0123    0.0201    1.4712 ^ clkbuf_0_g_lane[1].u_lane/g_slot[1].slot_clk_clone12/Y (BUFx24_ASAP7_75t_SL)
        2    3.7781    0.0121    0.0204    1.4916 ^ clkbuf_1_0__f_g_lane[1].u_lane/g_slot[1].slot_clk_clone12/Y (BUFx24_ASAP7_75t_SL)
       13    7.9611    0.0234    0.0240    1.5156 ^ g_lane[1].u_lane/g_slot[1].u_share/_12803__clone5/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0235    0.0011    1.5167 ^ g_lane[1].u_lane/g_slot[1].u_share/fraction_partial[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0380    1.4787   clock uncertainty
                                 0.0217    1.5003   clock reconvergence pessimism
                                -0.0311    1.4693   library setup time
                                           1.4693   data required time
   -------------------------------------------------------------------------------------
                                           1.4693   data required time
                                          -1.4325   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0367   slack (MET)

hold at FF, mode func
---------------------

::

   Startpoint: g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4221    0.0082    0.0020    0.0020 ^ clk (in)
        2   23.5079    0.0100    0.0137    0.0156 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   20.5978    0.0184    0.0485    0.0642 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   16.3724    0.0093    0.0200    0.0842 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   58.7849    0.0241    0.0273    0.1115 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   10.1466    0.0105    0.0242    0.1357 ^ clkbuf_leaf_10_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    5.8136    0.0110    0.0137    0.1494 ^ g_lane[0].u_lane/g_slot[0].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2    5.9675    0.0093    0.0145    0.1639 ^ clkbuf_0_g_lane[0].u_lane/g_slot[0].slot_clk/Y (BUFx24_ASAP7_75t_SL)
        4    9.5194    0.0104    0.0144    0.1784 ^ clkbuf_1_1__f_g_lane[0].u_lane/g_slot[0].slot_clk/Y (BUFx24_ASAP7_75t_SL)
       16   11.2285    0.0158    0.0163    0.1947 ^ g_lane[0].u_lane/g_slot[0].u_share/_12483__clone3/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0160    0.0010    0.1957 ^ g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.3128    0.0166    0.0374    0.2331 v g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1    0.7032    0.0090    0.0076    0.2407 ^ g_lane[0].u_lane/g_slot[0].u_share/_09487_/Y (INVx1_ASAP7_75t_R)
        1    1.0699    0.0084    0.0182    0.2589 ^ g_lane[0].u_lane/g_slot[0].u_share/_09489_/Y (OA211x2_ASAP7_75t_R)
        2    2.2022    0.0113    0.0084    0.2673 v g_lane[0].u_lane/g_slot[0].u_share/_09490_/Y (AOI21x1_ASAP7_75t_R)
        2    9.0036    0.0281    0.0280    0.2953 v g_lane[0].u_lane/g_slot[0].u_share/_09491_/Y (XOR2x2_ASAP7_75t_R)
                       0.0224    0.0036    0.2989 v g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro/wdata_in[0] (fakeregfile_64x64)
                                           0.2989   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   24.5850    0.0101    0.0153    0.0179 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   21.7855    0.0189    0.0552    0.0731 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   17.5601    0.0095    0.0230    0.0961 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   65.4951    0.0269    0.0320    0.1281 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   23.6110    0.0171    0.0522    0.1803 ^ clkbuf_leaf_11_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.9692    0.0079    0.0161    0.1964 ^ g_lane[0].u_lane/g_slot[0].u_slot_gate/u_cell_clone6/GCLK (ICGx4_ASAP7_75t_SL)
        2    9.8664    0.0104    0.0156    0.2120 ^ clkbuf_0_g_lane[0].u_lane/g_slot[0].slot_clk_clone6/Y (BUFx24_ASAP7_75t_SL)
        4   14.8496    0.0119    0.0186    0.2306 ^ clkbuf_1_0__f_g_lane[0].u_lane/g_slot[0].slot_clk_clone6/Y (BUFx24_ASAP7_75t_SL)
        1   25.3889    0.0386    0.0289    0.2596 ^ g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_write_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0294    0.0029    0.2625 ^ g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro/wclk (fakeregfile_64x64)
                                 0.0100    0.2725   clock uncertainty
                                -0.0165    0.2559   clock reconvergence pessimism
                                 0.0500    0.3059   library hold time
                                           0.3059   data required time
   -------------------------------------------------------------------------------------
                                           0.3059   data required time
                                          -0.2989   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0070   slack (VIOLATED)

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
                       0.0181    0.0000    0.0000 ^ u_control/core_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        5    4.1973    0.0640    0.0838    0.0838 ^ u_control/core_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        5    4.0786    0.0555    0.0484    0.1322 v u_control/_190_/Y (INVx1_ASAP7_75t_R)
       18   27.8530    0.0451    0.0345    0.1667 v u_control/_191_/Y (BUFx6f_ASAP7_75t_SL)
       17   34.7530    0.0205    0.0484    0.2151 v load_slew328/Y (BUFx16f_ASAP7_75t_R)
       19   34.3070    0.0401    0.1344    0.3495 v load_slew326/Y (BUFx16f_ASAP7_75t_R)
        1    0.5756    0.0168    0.0826    0.4321 v u_cdc/u_core_alive/_6_/Y (AND2x2_ASAP7_75t_SL)
                       0.0168    0.0000    0.4321 v u_cdc/u_core_alive/first_stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           0.4321   data arrival time

                                 1.2500    1.2500   max_delay
                                -0.0206    1.2294   library setup time
                                           1.2294   data required time
   -------------------------------------------------------------------------------------
                                           1.2294   data required time
                                          -0.4321   data arrival time
   -------------------------------------------------------------------------------------
                                           0.7973   slack (MET)

hold at FF, mode scan
---------------------

::

   Startpoint: g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4221    0.0082    0.0020    0.0020 ^ clk (in)
        2   23.5079    0.0100    0.0137    0.0156 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   20.5978    0.0184    0.0485    0.0642 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   16.3724    0.0093    0.0200    0.0842 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   58.7849    0.0241    0.0273    0.1115 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   10.1466    0.0105    0.0242    0.1357 ^ clkbuf_leaf_10_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    5.8136    0.0110    0.0137    0.1494 ^ g_lane[0].u_lane/g_slot[0].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2    5.9675    0.0093    0.0145    0.1639 ^ clkbuf_0_g_lane[0].u_lane/g_slot[0].slot_clk/Y (BUFx24_ASAP7_75t_SL)
        4    9.5194    0.0104    0.0144    0.1784 ^ clkbuf_1_1__f_g_lane[0].u_lane/g_slot[0].slot_clk/Y (BUFx24_ASAP7_75t_SL)
       16   11.2285    0.0158    0.0163    0.1947 ^ g_lane[0].u_lane/g_slot[0].u_share/_12483__clone3/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0160    0.0010    0.1957 ^ g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.3128    0.0166    0.0374    0.2331 v g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1    0.7032    0.0090    0.0076    0.2407 ^ g_lane[0].u_lane/g_slot[0].u_share/_09487_/Y (INVx1_ASAP7_75t_R)
        1    1.0699    0.0084    0.0182    0.2589 ^ g_lane[0].u_lane/g_slot[0].u_share/_09489_/Y (OA211x2_ASAP7_75t_R)
        2    2.2022    0.0113    0.0084    0.2673 v g_lane[0].u_lane/g_slot[0].u_share/_09490_/Y (AOI21x1_ASAP7_75t_R)
        2    9.0036    0.0281    0.0280    0.2953 v g_lane[0].u_lane/g_slot[0].u_share/_09491_/Y (XOR2x2_ASAP7_75t_R)
                       0.0224    0.0036    0.2989 v g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro/wdata_in[0] (fakeregfile_64x64)
                                           0.2989   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   24.5850    0.0101    0.0153    0.0179 ^ clock_port1065/Y (BUFx24_ASAP7_75t_SL)
        2   21.7855    0.0189    0.0552    0.0731 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   17.5601    0.0095    0.0230    0.0961 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   65.4951    0.0269    0.0320    0.1281 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   23.6110    0.0171    0.0522    0.1803 ^ clkbuf_leaf_11_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.9692    0.0079    0.0161    0.1964 ^ g_lane[0].u_lane/g_slot[0].u_slot_gate/u_cell_clone6/GCLK (ICGx4_ASAP7_75t_SL)
        2    9.8664    0.0104    0.0156    0.2120 ^ clkbuf_0_g_lane[0].u_lane/g_slot[0].slot_clk_clone6/Y (BUFx24_ASAP7_75t_SL)
        4   14.8496    0.0119    0.0186    0.2306 ^ clkbuf_1_0__f_g_lane[0].u_lane/g_slot[0].slot_clk_clone6/Y (BUFx24_ASAP7_75t_SL)
        1   25.3889    0.0386    0.0289    0.2596 ^ g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_write_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0294    0.0029    0.2625 ^ g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro/wclk (fakeregfile_64x64)
                                 0.0100    0.2725   clock uncertainty
                                -0.0165    0.2559   clock reconvergence pessimism
                                 0.0500    0.3059   library hold time
                                           0.3059   data required time
   -------------------------------------------------------------------------------------
                                           0.3059   data required time
                                          -0.2989   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0070   slack (VIOLATED)
