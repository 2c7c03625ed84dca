=====================================
Worst paths of release 1.1, routed
=====================================

Excerpts of the sign-off's own path reports (``build/signoff/timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``) of the release
1.1 ECO rerun, on its final database with the sign-off's extraction: the worst setup path at SS and the worst hold path at FF,
in each mode. Times in ns, capacitance in fF. Cut from the reports unchanged.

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
        2   23.1235    0.0155    0.0242    0.0286 ^ clock_port1069/Y (BUFx24_ASAP7_75t_SL)
        2   27.6219    0.0245    0.0656    0.0941 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   12.2892    0.0195    0.0495    0.1437 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   56.0491    0.0505    0.0345    0.1782 ^ clkbuf_2_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   13.5793    0.0206    0.0511    0.2293 ^ clkbuf_leaf_32_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.4766    0.0127    0.0224    0.2517 ^ g_lane_gate[1].u_gate/u_cell_clone8/GCLK (ICGx4_ASAP7_75t_SL)
        2    6.1460    0.0133    0.0230    0.2746 ^ clkbuf_0_lane_clk[1]_clone8/Y (BUFx24_ASAP7_75t_SL)
        2    7.6298    0.0141    0.0241    0.2987 ^ clkbuf_1_0__f_lane_clk[1]_clone8/Y (BUFx24_ASAP7_75t_SL)
       11    9.4945    0.0376    0.0301    0.3288 ^ g_lane[1].u_lane/_10107__clone2/GCLK (ICGx3_ASAP7_75t_SL)
                       0.0380    0.0020    0.3308 ^ g_lane[1].u_lane/quotient[149]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2   16.8084    0.2666    0.1997    0.5304 ^ g_lane[1].u_lane/quotient[149]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       19   18.8660    0.2173    0.1317    0.6622 v g_lane[1].u_lane/_09726_/Y (INVx1_ASAP7_75t_SL)
       10    8.3629    0.0361    0.0691    0.7313 v g_lane[1].u_lane/g_slot[1].u_share/_06896_/Y (BUFx3_ASAP7_75t_SL)
        2    4.6756    0.0755    0.0510    0.7823 ^ g_lane[1].u_lane/g_slot[1].u_share/_06982_/Y (INVx1_ASAP7_75t_R)
        2    1.9233    0.0213    0.0371    0.8194 ^ g_lane[1].u_lane/g_slot[1].u_share/_07368_/Y (OA211x2_ASAP7_75t_SL)
        2    1.8224    0.0227    0.0219    0.8413 ^ g_lane[1].u_lane/g_slot[1].u_share/_07370_/Y (OR3x1_ASAP7_75t_SL)
        3    3.4200    0.0416    0.0374    0.8787 ^ g_lane[1].u_lane/g_slot[1].u_share/_07407_/Y (AND3x1_ASAP7_75t_SL)
        2    1.8502    0.0282    0.0224    0.9012 v g_lane[1].u_lane/g_slot[1].u_share/_07421_/Y (OAI21x1_ASAP7_75t_L)
        3    2.1942    0.0507    0.0407    0.9419 ^ g_lane[1].u_lane/g_slot[1].u_share/_07434_/Y (NAND3x1_ASAP7_75t_R)
        1    1.1739    0.0141    0.0248    0.9667 ^ g_lane[1].u_lane/g_slot[1].u_share/_07435_/Y (AND2x2_ASAP7_75t_SL)
        1    1.2306    0.0137    0.0337    1.0004 v g_lane[1].u_lane/g_slot[1].u_share/_07445_/Y (XNOR2x2_ASAP7_75t_SL)
        2    2.1661    0.0174    0.0313    1.0318 v g_lane[1].u_lane/g_slot[1].u_share/_07486_/Y (MAJx2_ASAP7_75t_SL)
        3    2.8856    0.0252    0.0363    1.0681 v g_lane[1].u_lane/g_slot[1].u_share/_07536_/Y (OA211x2_ASAP7_75t_SL)
        4    2.8640    0.0254    0.0376    1.1057 v g_lane[1].u_lane/g_slot[1].u_share/_07558_/Y (OA211x2_ASAP7_75t_SL)
        2    1.6254    0.0145    0.0284    1.1341 v g_lane[1].u_lane/g_slot[1].u_share/_07561_/Y (OA21x2_ASAP7_75t_SL)
        5    4.3211    0.0283    0.0404    1.1745 v g_lane[1].u_lane/g_slot[1].u_share/_07569_/Y (OR3x2_ASAP7_75t_SL)
        1    0.7529    0.0184    0.0416    1.2161 v g_lane[1].u_lane/g_slot[1].u_share/_07570_/Y (OA211x2_ASAP7_75t_SL)
        2    2.5614    0.0274    0.0358    1.2519 v g_lane[1].u_lane/g_slot[1].u_share/_07582_/Y (OR3x1_ASAP7_75t_SL)
        4    7.9936    0.0411    0.0392    1.2911 v g_lane[1].u_lane/g_slot[1].u_share/_07584_/Y (OA21x2_ASAP7_75t_SL)
        1    2.1918    0.0155    0.0353    1.3264 v g_lane[1].u_lane/g_slot[1].u_share/_07585_/Y (AND3x2_ASAP7_75t_SL)
        6    7.7728    0.0493    0.0224    1.3489 ^ g_lane[1].u_lane/g_slot[1].u_share/_07586_/Y (NOR2x2_ASAP7_75t_SL)
        1    2.4045    0.0172    0.0355    1.3843 ^ g_lane[1].u_lane/g_slot[1].u_share/_07591_/Y (AND3x4_ASAP7_75t_SL)
        2    2.3677    0.0279    0.0169    1.4012 v g_lane[1].u_lane/g_slot[1].u_share/_07592_/Y (NOR3x2_ASAP7_75t_SL)
        2    1.9391    0.0320    0.0211    1.4223 ^ g_lane[1].u_lane/g_slot[1].u_share/_11065_/Y (OAI21x1_ASAP7_75t_SL)
        1    1.4517    0.0172    0.0302    1.4525 ^ g_lane[1].u_lane/g_slot[1].u_share/_11742_/Y (OA211x2_ASAP7_75t_SL)
        1    0.5542    0.0068    0.0153    1.4677 ^ g_lane[1].u_lane/g_slot[1].u_share/_11743_/Y (BUFx6f_ASAP7_75t_SL)
                       0.0068    0.0000    1.4678 ^ g_lane[1].u_lane/g_slot[1].u_share/fraction_partial[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.4678   data arrival time

                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    1.9196    0.0145    0.0031    1.2531 ^ clk (in)
        2   22.0281    0.0153    0.0215    1.2745 ^ clock_port1069/Y (BUFx24_ASAP7_75t_SL)
        2   26.4352    0.0240    0.0578    1.3323 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   11.1025    0.0183    0.0432    1.3755 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       11   49.5221    0.0453    0.0296    1.4050 ^ clkbuf_2_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   10.4784    0.0180    0.0422    1.4473 ^ clkbuf_leaf_28_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    1.9632    0.0114    0.0195    1.4668 ^ g_lane[1].u_lane/g_slot[1].u_slot_gate/u_cell_clone12/GCLK (ICGx4_ASAP7_75t_SL)
        2    4.2604    0.0123    0.0201    1.4869 ^ clkbuf_0_g_lane[1].u_lane/g_slot[1].slot_clk_clone12/Y (BUFx24_ASAP7_75t_SL)
        2    3.7940    0.0121    0.0204    1.5074 ^ clkbuf_1_0__f_g_lane[1].u_lane/g_slot[1].slot_clk_clone12/Y (BUFx24_ASAP7_75t_SL)
       13    8.2131    0.0238    0.0242    1.5316 ^ g_lane[1].u_lane/g_slot[1].u_share/_12803__clone5/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0240    0.0009    1.5325 ^ g_lane[1].u_lane/g_slot[1].u_share/fraction_partial[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0380    1.4945   clock uncertainty
                                 0.0231    1.5176   clock reconvergence pessimism
                                -0.0309    1.4868   library setup time
                                           1.4868   data required time
   -------------------------------------------------------------------------------------
                                           1.4868   data required time
                                          -1.4678   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0190   slack (MET)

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
        2   23.0330    0.0100    0.0137    0.0156 ^ clock_port1069/Y (BUFx24_ASAP7_75t_SL)
        2   27.4163    0.0170    0.0467    0.0623 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   14.4496    0.0131    0.0366    0.0989 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   67.7050    0.0272    0.0207    0.1197 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4    7.4642    0.0101    0.0258    0.1455 ^ clkbuf_leaf_10_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    5.7570    0.0109    0.0134    0.1590 ^ g_lane[0].u_lane/g_slot[0].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2    5.3030    0.0091    0.0145    0.1734 ^ clkbuf_0_g_lane[0].u_lane/g_slot[0].slot_clk/Y (BUFx24_ASAP7_75t_SL)
        4    9.5216    0.0104    0.0144    0.1878 ^ clkbuf_1_1__f_g_lane[0].u_lane/g_slot[0].slot_clk/Y (BUFx24_ASAP7_75t_SL)
       16   10.9224    0.0155    0.0162    0.2039 ^ g_lane[0].u_lane/g_slot[0].u_share/_12483__clone3/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0156    0.0008    0.2047 ^ g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.2759    0.0164    0.0371    0.2418 v g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1    0.6863    0.0089    0.0075    0.2494 ^ g_lane[0].u_lane/g_slot[0].u_share/_09487_/Y (INVx1_ASAP7_75t_R)
        1    1.0351    0.0083    0.0181    0.2675 ^ g_lane[0].u_lane/g_slot[0].u_share/_09489_/Y (OA211x2_ASAP7_75t_R)
        2    2.0608    0.0107    0.0081    0.2756 v g_lane[0].u_lane/g_slot[0].u_share/_09490_/Y (AOI21x1_ASAP7_75t_R)
        2    1.8389    0.0150    0.0102    0.2858 ^ g_lane[0].u_lane/g_slot[0].u_share/_10635_/Y (NOR2x1_ASAP7_75t_R)
        2    9.0227    0.0320    0.0274    0.3132 ^ g_lane[0].u_lane/g_slot[0].u_share/_10721_/Y (XNOR2x2_ASAP7_75t_R)
                       0.0248    0.0030    0.3163 ^ g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro/wdata_in[1] (fakeregfile_64x64)
                                           0.3163   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   24.1100    0.0101    0.0153    0.0179 ^ clock_port1069/Y (BUFx24_ASAP7_75t_SL)
        2   28.6040    0.0173    0.0531    0.0710 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   15.6373    0.0136    0.0421    0.1131 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   74.4152    0.0304    0.0241    0.1372 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   22.6930    0.0180    0.0555    0.1927 ^ clkbuf_leaf_11_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.9808    0.0080    0.0190    0.2118 ^ g_lane[0].u_lane/g_slot[0].u_slot_gate/u_cell_clone6/GCLK (ICGx4_ASAP7_75t_SL)
        2    6.6505    0.0094    0.0153    0.2271 ^ clkbuf_0_g_lane[0].u_lane/g_slot[0].slot_clk_clone6/Y (BUFx24_ASAP7_75t_SL)
        4   13.5430    0.0115    0.0171    0.2441 ^ clkbuf_1_0__f_g_lane[0].u_lane/g_slot[0].slot_clk_clone6/Y (BUFx24_ASAP7_75t_SL)
        1   25.4920    0.0387    0.0267    0.2709 ^ g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_write_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0295    0.0029    0.2738 ^ g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro/wclk (fakeregfile_64x64)
                                 0.0100    0.2838   clock uncertainty
                                -0.0175    0.2663   clock reconvergence pessimism
                                 0.0500    0.3163   library hold time
                                           0.3163   data required time
   -------------------------------------------------------------------------------------
                                           0.3163   data required time
                                          -0.3163   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0000   slack (MET)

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
                       0.0558    0.0000    0.0000 ^ u_control/core_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        4    3.7711    0.0526    0.0881    0.0881 v u_control/core_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2    1.3965    0.0453    0.1275    0.2156 v hold3256/Y (HB4xp67_ASAP7_75t_R)
        5    4.0574    0.0678    0.0485    0.2641 ^ u_control/_190_/Y (INVx1_ASAP7_75t_R)
       18   27.7419    0.0561    0.0331    0.2972 ^ u_control/_191_/Y (BUFx6f_ASAP7_75t_SL)
       17   34.5209    0.0292    0.0470    0.3443 ^ load_slew330/Y (BUFx16f_ASAP7_75t_R)
       19   33.8455    0.0476    0.1299    0.4741 ^ load_slew328/Y (BUFx16f_ASAP7_75t_R)
        1    0.5695    0.0146    0.0599    0.5340 ^ u_cdc/u_core_alive/_6_/Y (AND2x2_ASAP7_75t_SL)
                       0.0146    0.0000    0.5340 ^ u_cdc/u_core_alive/first_stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           0.5340   data arrival time

                                 1.2500    1.2500   max_delay
                                -0.0253    1.2247   library setup time
                                           1.2247   data required time
   -------------------------------------------------------------------------------------
                                           1.2247   data required time
                                          -0.5340   data arrival time
   -------------------------------------------------------------------------------------
                                           0.6907   slack (MET)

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
        2   23.0330    0.0100    0.0137    0.0156 ^ clock_port1069/Y (BUFx24_ASAP7_75t_SL)
        2   27.4163    0.0170    0.0467    0.0623 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   14.4496    0.0131    0.0366    0.0989 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   67.7050    0.0272    0.0207    0.1197 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4    7.4642    0.0101    0.0258    0.1455 ^ clkbuf_leaf_10_clk/Y (BUFx16f_ASAP7_75t_SL)
        2    5.7570    0.0109    0.0134    0.1590 ^ g_lane[0].u_lane/g_slot[0].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2    5.3030    0.0091    0.0145    0.1734 ^ clkbuf_0_g_lane[0].u_lane/g_slot[0].slot_clk/Y (BUFx24_ASAP7_75t_SL)
        4    9.5216    0.0104    0.0144    0.1878 ^ clkbuf_1_1__f_g_lane[0].u_lane/g_slot[0].slot_clk/Y (BUFx24_ASAP7_75t_SL)
       16   10.9224    0.0155    0.0162    0.2039 ^ g_lane[0].u_lane/g_slot[0].u_share/_12483__clone3/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0156    0.0008    0.2047 ^ g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.2759    0.0164    0.0371    0.2418 v g_lane[0].u_lane/g_slot[0].u_share/older_sum[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1    0.6863    0.0089    0.0075    0.2494 ^ g_lane[0].u_lane/g_slot[0].u_share/_09487_/Y (INVx1_ASAP7_75t_R)
        1    1.0351    0.0083    0.0181    0.2675 ^ g_lane[0].u_lane/g_slot[0].u_share/_09489_/Y (OA211x2_ASAP7_75t_R)
        2    2.0608    0.0107    0.0081    0.2756 v g_lane[0].u_lane/g_slot[0].u_share/_09490_/Y (AOI21x1_ASAP7_75t_R)
        2    1.8389    0.0150    0.0102    0.2858 ^ g_lane[0].u_lane/g_slot[0].u_share/_10635_/Y (NOR2x1_ASAP7_75t_R)
        2    9.0227    0.0320    0.0274    0.3132 ^ g_lane[0].u_lane/g_slot[0].u_share/_10721_/Y (XNOR2x2_ASAP7_75t_R)
                       0.0248    0.0030    0.3163 ^ g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro/wdata_in[1] (fakeregfile_64x64)
                                           0.3163   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9606    0.0090    0.0026    0.0026 ^ clk (in)
        2   24.1100    0.0101    0.0153    0.0179 ^ clock_port1069/Y (BUFx24_ASAP7_75t_SL)
        2   28.6040    0.0173    0.0531    0.0710 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
        2   15.6373    0.0136    0.0421    0.1131 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   74.4152    0.0304    0.0241    0.1372 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   22.6930    0.0180    0.0555    0.1927 ^ clkbuf_leaf_11_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.9808    0.0080    0.0190    0.2118 ^ g_lane[0].u_lane/g_slot[0].u_slot_gate/u_cell_clone6/GCLK (ICGx4_ASAP7_75t_SL)
        2    6.6505    0.0094    0.0153    0.2271 ^ clkbuf_0_g_lane[0].u_lane/g_slot[0].slot_clk_clone6/Y (BUFx24_ASAP7_75t_SL)
        4   13.5430    0.0115    0.0171    0.2441 ^ clkbuf_1_0__f_g_lane[0].u_lane/g_slot[0].slot_clk_clone6/Y (BUFx24_ASAP7_75t_SL)
        1   25.4920    0.0387    0.0267    0.2709 ^ g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_write_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0295    0.0029    0.2738 ^ g_lane[0].u_lane/g_slot[0].u_share/u_bank/u_macro/wclk (fakeregfile_64x64)
                                 0.0100    0.2838   clock uncertainty
                                -0.0175    0.2663   clock reconvergence pessimism
                                 0.0500    0.3163   library hold time
                                           0.3163   data required time
   -------------------------------------------------------------------------------------
                                           0.3163   data required time
                                          -0.3163   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0000   slack (MET)

