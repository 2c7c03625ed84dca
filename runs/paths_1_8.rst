==================================
Worst paths of release 1.8, routed
==================================

Excerpts of the sign-off's own path reports (``build/signoff/timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``) of the release
1.8 clean run, on its final database with the sign-off's extraction: the path of least slack in each report, for setup and hold
at SS and at FF in each mode. Times in ns, capacitance in fF. Cut from the reports unchanged by ``scripts/paths_record.py``.

setup at SS, mode func
----------------------

::

   Startpoint: g_tower[1].g_parity[1].u_ram/u_macro
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[1].u_lane/g_slot[0].u_share/centroid_x[6]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4663    0.0160    0.0044    0.0044 ^ clk (in)
        1   23.9556    0.0149    0.0239    0.0283 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   26.8761    0.0308    0.0766    0.1049 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   18.8490    0.0158    0.0284    0.1333 ^ clock_root/Y (BUFx24_ASAP7_75t_SL)
        2   10.5491    0.0211    0.0617    0.1950 ^ clkbuf_0_clock_root_net/Y (BUFx24_ASAP7_75t_SL)
        4   23.6501    0.0239    0.0310    0.2260 ^ clkbuf_1_1__f_clock_root_net/Y (BUFx24_ASAP7_75t_SL)
        5   13.3516    0.0178    0.0318    0.2577 ^ clkbuf_leaf_7_clock_root_net/Y (BUFx16f_ASAP7_75t_SL)
        1   25.2634    0.0716    0.0479    0.3056 ^ g_tower[1].g_parity[1].u_ram/u_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0540    0.0031    0.3087 ^ g_tower[1].g_parity[1].u_ram/u_macro/clk (fakeram7_128x64)
        1    1.3970    0.0074    0.2398    0.5485 ^ g_tower[1].g_parity[1].u_ram/u_macro/rd_out[20] (fakeram7_128x64)
        1    0.6564    0.0170    0.0280    0.5765 ^ _290_/Y (AND2x2_ASAP7_75t_R)
        1    6.9098    0.0469    0.0289    0.6055 ^ _291_/Y (AO21x2_ASAP7_75t_SL)
       13   23.6208    0.0269    0.0467    0.6521 ^ wire934/Y (BUFx16f_ASAP7_75t_R)
       19   27.5758    0.0345    0.0921    0.7443 ^ wire933/Y (BUFx16f_ASAP7_75t_R)
       20   26.1034    0.1617    0.1348    0.8791 v u_centroid_table/_09204_/Y (INVx2_ASAP7_75t_R)
        5    9.9408    0.0906    0.1112    0.9903 v u_centroid_table/_09272_/Y (OR4x1_ASAP7_75t_SL)
        4   11.7651    0.0359    0.0500    1.0403 v u_centroid_table/load_slew546/Y (BUFx4f_ASAP7_75t_L)
        5    9.4820    0.0304    0.0372    1.0775 v u_centroid_table/load_slew544/Y (BUFx4f_ASAP7_75t_L)
        7   17.1794    0.0354    0.0423    1.1198 v u_centroid_table/load_slew543/Y (BUFx6f_ASAP7_75t_L)
        1    0.7147    0.0201    0.0549    1.1747 v u_centroid_table/_09635_/Y (OA22x2_ASAP7_75t_R)
        1    0.6646    0.0102    0.0169    1.1917 v u_centroid_table/_09639_/Y (AND4x1_ASAP7_75t_SL)
        1    2.4903    0.0230    0.0225    1.2142 v u_centroid_table/_09642_/Y (AND4x1_ASAP7_75t_SL)
        1   17.5145    0.2016    0.0769    1.2910 ^ u_centroid_table/_09643_/Y (NAND2x1_ASAP7_75t_SL)
                       0.2141    0.0282    1.3192 ^ g_lane[1].u_lane/g_slot[0].u_share/centroid_x[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.3192   data arrival time
   
                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    1.9186    0.0145    0.0031    1.2531 ^ clk (in)
        1   23.4079    0.0149    0.0213    1.2744 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   18.9927    0.0265    0.0661    1.3404 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   10.8838    0.0364    0.0271    1.3675 ^ g_lane[1].u_lane/g_slot[0].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        4   15.7924    0.0194    0.0328    1.4003 ^ clkbuf_0_g_lane[1].u_lane/g_slot[0].slot_clk/Y (BUFx24_ASAP7_75t_SL)
        7   29.2154    0.0289    0.0285    1.4289 ^ clkbuf_2_3_0_g_lane[1].u_lane/g_slot[0].slot_clk/Y (BUFx16f_ASAP7_75t_SL)
        4    5.0044    0.0130    0.0335    1.4624 ^ clkbuf_leaf_18_g_lane[1].u_lane/g_slot[0].slot_clk/Y (BUFx16f_ASAP7_75t_SL)
       14    7.1430    0.0219    0.0233    1.4857 ^ g_lane[1].u_lane/g_slot[0].u_share/_13256__clone4/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0223    0.0016    1.4873 ^ g_lane[1].u_lane/g_slot[0].u_share/centroid_x[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0380    1.4493   clock uncertainty
                                 0.0144    1.4637   clock reconvergence pessimism
                                -0.0451    1.4187   library setup time
                                           1.4187   data required time
   -------------------------------------------------------------------------------------
                                           1.4187   data required time
                                          -1.3192   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0995   slack (MET)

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
        1    2.9596    0.0090    0.0026    0.0026 ^ clk (in)
        1   24.4489    0.0097    0.0151    0.0177 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   31.5581    0.0235    0.0626    0.0804 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   19.4182    0.0106    0.0189    0.0993 ^ clock_root/Y (BUFx24_ASAP7_75t_SL)
        1    0.6479    0.0072    0.0434    0.1427 ^ clock_delay2586/Y (BUFx2_ASAP7_75t_L)
        1    2.9141    0.0107    0.0141    0.1569 ^ clock_delay2585/Y (BUFx2_ASAP7_75t_L)
        1    2.8962    0.0082    0.0152    0.1721 ^ clkbuf_regs_12_/Y (BUFx24_ASAP7_75t_SL)
        4   24.4204    0.0138    0.0164    0.1885 ^ clkbuf_0_clock_root_net_regs/Y (BUFx24_ASAP7_75t_SL)
       11   16.8905    0.0120    0.0221    0.2106 ^ clkbuf_2_1_0_clock_root_net_regs/Y (BUFx16f_ASAP7_75t_SL)
                       0.0170    0.0043    0.2149 ^ u_control/reset_port$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3   13.8214    0.0783    0.0574    0.2723 v u_control/reset_port$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2    4.6903    0.0266    0.0530    0.3253 v u_control/_369_/Y (OR3x1_ASAP7_75t_SL)
        1    9.6968    0.0134    0.0175    0.3428 v u_control/wire8185/Y (BUFx6f_ASAP7_75t_L)
        5   10.2542    0.0177    0.0218    0.3646 v u_control/wire8184/Y (BUFx4f_ASAP7_75t_L)
        5   24.4234    0.0697    0.0320    0.3966 ^ u_control/_412_/Y (INVx2_ASAP7_75t_SL)
        2    8.4540    0.0278    0.0416    0.4382 ^ u_loader/_2027_/Y (AND2x2_ASAP7_75t_SL)
        1   10.2060    0.0315    0.0324    0.4706 ^ output166/Y (BUFx2_ASAP7_75t_L)
                       0.0317    0.0012    0.4719 ^ tower_ready (out)
                                           0.4719   data arrival time
   
                                 1.2500    1.2500   clock clk (rise edge)
                                 0.0000    1.2500   clock source latency
        1    2.9596    0.0090    0.0026    1.2526 ^ clk (in)
        1   24.4489    0.0097    0.0151    1.2677 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   31.5581    0.0235    0.0626    1.3304 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2    8.5444    0.0158    0.0175    1.3479 ^ u_reduce_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2   16.6751    0.0121    0.0204    1.3683 ^ clkbuf_0_reduce_clk/Y (BUFx24_ASAP7_75t_SL)
        4   25.3698    0.0132    0.0217    1.3900 ^ clkbuf_1_0_0_reduce_clk/Y (BUFx16f_ASAP7_75t_SL)
       15   68.0019    0.0351    0.0226    1.4126 ^ clkbuf_3_3_0_reduce_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   11.6908    0.0115    0.0293    1.4419 ^ clkbuf_leaf_54_reduce_clk/Y (BUFx16f_ASAP7_75t_SL)
        4    4.2052    0.0131    0.0137    1.4555 ^ u_centroid_table/_12982__clone6/GCLK (ICGx2_ASAP7_75t_SL)
                       0.0131    0.0005    1.4561 ^ u_centroid_table/centroid_y[197]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0380    1.4181   clock uncertainty
                                 0.0000    1.4181   clock reconvergence pessimism
                                -0.6000    0.8181   output external delay
                                           0.8181   data required time
   -------------------------------------------------------------------------------------
                                           0.8181   data required time
                                          -0.4719   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3462   slack (MET)

hold at SS, mode func
---------------------

::

   Startpoint: u_output/misframed[6]$_SDFFE_PN0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[1].u_lane/g_slot[0].u_share/written[35]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    1.9186    0.0145    0.0031    0.0031 ^ clk (in)
        1   23.4079    0.0149    0.0213    0.0244 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   18.9927    0.0265    0.0661    0.0904 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   11.1276    0.0367    0.0281    0.1185 ^ u_output_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2   12.2232    0.0181    0.0340    0.1525 ^ clkbuf_0_output_clk/Y (BUFx24_ASAP7_75t_SL)
        4   36.1814    0.0351    0.0267    0.1792 ^ clkbuf_1_0_0_output_clk/Y (BUFx16f_ASAP7_75t_SL)
        3    7.4711    0.0152    0.0377    0.2170 ^ clkbuf_leaf_7_output_clk/Y (BUFx16f_ASAP7_75t_SL)
       16    8.3281    0.0243    0.0252    0.2421 ^ u_output/_706_/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0245    0.0013    0.2435 ^ u_output/misframed[6]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
        4    3.9976    0.0546    0.0751    0.3186 v u_output/misframed[6]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0546    0.0007    0.3192 v g_lane[1].u_lane/g_slot[0].u_share/written[35]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3192   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4663    0.0160    0.0044    0.0044 ^ clk (in)
        1   23.9556    0.0149    0.0239    0.0283 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   26.8761    0.0308    0.0766    0.1049 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   11.5629    0.0381    0.0314    0.1363 ^ g_lane[1].u_lane/g_slot[0].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        1    0.5569    0.0105    0.0346    0.1709 ^ clock_delay2452/Y (BUFx2_ASAP7_75t_L)
        1    2.4170    0.0193    0.0247    0.1956 ^ clock_delay2451/Y (BUFx2_ASAP7_75t_L)
        1    2.4117    0.0115    0.0237    0.2192 ^ clkbuf_regs_9_/Y (BUFx24_ASAP7_75t_SL)
        8   30.4678    0.0280    0.0260    0.2452 ^ clkbuf_0_g_lane[1].u_lane/g_slot[0].slot_clk_regs/Y (BUFx24_ASAP7_75t_SL)
       15   14.8782    0.0193    0.0362    0.2815 ^ clkbuf_3_1_0_g_lane[1].u_lane/g_slot[0].slot_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                       0.0200    0.0020    0.2835 ^ g_lane[1].u_lane/g_slot[0].u_share/written[35]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2935   clock uncertainty
                                -0.0144    0.2790   clock reconvergence pessimism
                                 0.0074    0.2864   library hold time
                                           0.2864   data required time
   -------------------------------------------------------------------------------------
                                           0.2864   data required time
                                          -0.3192   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0328   slack (MET)

hold at FF, mode func
---------------------

::

   Startpoint: u_loader/u_lister/word_count[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_tower[0].g_parity[0].u_ram/u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4211    0.0082    0.0020    0.0020 ^ clk (in)
        1   23.9103    0.0097    0.0135    0.0155 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   23.0627    0.0208    0.0543    0.0698 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   19.6348    0.0308    0.0160    0.0858 ^ u_loader_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        4   20.0779    0.0150    0.0336    0.1193 ^ clkbuf_0_loader_clk/Y (BUFx24_ASAP7_75t_SL)
        2    8.2769    0.0093    0.0239    0.1432 ^ clkbuf_2_1_0_loader_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   32.5472    0.0192    0.0198    0.1630 ^ clkbuf_3_2__f_loader_clk/Y (BUFx24_ASAP7_75t_SL)
        5    8.5511    0.0090    0.0186    0.1816 ^ clkbuf_leaf_27_loader_clk/Y (BUFx16f_ASAP7_75t_SL)
       16    9.0230    0.0141    0.0149    0.1965 ^ u_loader/u_lister/_4808__clone13/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0151    0.0018    0.1983 ^ u_loader/u_lister/word_count[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    4.5590    0.0339    0.0394    0.2377 ^ u_loader/u_lister/word_count[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2   11.3706    0.0636    0.0387    0.2765 v u_loader/u_lister/_3560_/Y (INVx1_ASAP7_75t_R)
                       0.0477    0.0010    0.2774 v g_tower[0].g_parity[0].u_ram/u_macro/wd_in[15] (fakeram7_128x64)
                                           0.2774   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9596    0.0090    0.0026    0.0026 ^ clk (in)
        1   24.4489    0.0097    0.0151    0.0177 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   31.5581    0.0235    0.0626    0.0804 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   19.4182    0.0106    0.0189    0.0993 ^ clock_root/Y (BUFx24_ASAP7_75t_SL)
        2   11.5356    0.0161    0.0503    0.1496 ^ clkbuf_0_clock_root_net/Y (BUFx24_ASAP7_75t_SL)
        4   25.6142    0.0157    0.0215    0.1711 ^ clkbuf_1_1__f_clock_root_net/Y (BUFx24_ASAP7_75t_SL)
        4    9.9797    0.0096    0.0233    0.1944 ^ clkbuf_leaf_2_clock_root_net/Y (BUFx16f_ASAP7_75t_SL)
        1   25.3497    0.0365    0.0265    0.2209 ^ g_tower[0].g_parity[0].u_ram/u_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0279    0.0029    0.2239 ^ g_tower[0].g_parity[0].u_ram/u_macro/clk (fakeram7_128x64)
                                 0.0100    0.2339   clock uncertainty
                                -0.0106    0.2233   clock reconvergence pessimism
                                 0.0500    0.2733   library hold time
                                           0.2733   data required time
   -------------------------------------------------------------------------------------
                                           0.2733   data required time
                                          -0.2774   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0041   slack (MET)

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
                       0.0196    0.0000    0.0000 ^ u_control/core_rst_n$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
       15   24.6462    0.1240    0.0996    0.0996 v u_control/core_rst_n$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
       22   27.4258    0.1069    0.0649    0.1645 ^ u_control/_241_/Y (INVx4_ASAP7_75t_SL)
       16   24.8705    0.0392    0.0645    0.2291 ^ wire1446/Y (BUFx16f_ASAP7_75t_R)
       34   25.5621    0.0372    0.0688    0.2979 ^ load_slew1445/Y (BUFx16f_ASAP7_75t_R)
        1    0.5585    0.0148    0.0315    0.3294 ^ u_cdc/u_core_alive/_6_/Y (AND2x2_ASAP7_75t_L)
                       0.0148    0.0000    0.3294 ^ u_cdc/u_core_alive/first_stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           0.3294   data arrival time
   
                                 1.2500    1.2500   max_delay
                                -0.0254    1.2246   library setup time
                                           1.2246   data required time
   -------------------------------------------------------------------------------------
                                           1.2246   data required time
                                          -0.3294   data arrival time
   -------------------------------------------------------------------------------------
                                           0.8952   slack (MET)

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
                       0.0131    0.0000    0.0000 ^ u_control/core_rst_n$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
       15   26.9384    0.0817    0.0535    0.0535 ^ u_control/core_rst_n$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
       22   31.1947    0.0600    0.0292    0.0828 v u_control/_241_/Y (INVx4_ASAP7_75t_SL)
       16   27.2685    0.0140    0.0375    0.1203 v wire1446/Y (BUFx16f_ASAP7_75t_R)
       34   29.3071    0.0140    0.0500    0.1703 v load_slew1445/Y (BUFx16f_ASAP7_75t_R)
        1    0.6753    0.0069    0.0236    0.1940 v u_cdc/u_core_alive/_6_/Y (AND2x2_ASAP7_75t_L)
                       0.0069    0.0000    0.1940 v u_cdc/u_core_alive/first_stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           0.1940   data arrival time
   
                                 1.2500    1.2500   max_delay
                                -0.0103    1.2397   library setup time
                                           1.2397   data required time
   -------------------------------------------------------------------------------------
                                           1.2397   data required time
                                          -0.1940   data arrival time
   -------------------------------------------------------------------------------------
                                           1.0457   slack (MET)

hold at SS, mode scan
---------------------

::

   Startpoint: u_output/misframed[6]$_SDFFE_PN0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[1].u_lane/g_slot[0].u_share/written[35]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    1.9186    0.0145    0.0031    0.0031 ^ clk (in)
        1   23.4079    0.0149    0.0213    0.0244 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   18.9927    0.0265    0.0661    0.0904 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   11.1276    0.0367    0.0281    0.1185 ^ u_output_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        2   12.2232    0.0181    0.0340    0.1525 ^ clkbuf_0_output_clk/Y (BUFx24_ASAP7_75t_SL)
        4   36.1814    0.0351    0.0267    0.1792 ^ clkbuf_1_0_0_output_clk/Y (BUFx16f_ASAP7_75t_SL)
        3    7.4711    0.0152    0.0377    0.2170 ^ clkbuf_leaf_7_output_clk/Y (BUFx16f_ASAP7_75t_SL)
       16    8.3281    0.0243    0.0252    0.2421 ^ u_output/_706_/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0245    0.0013    0.2435 ^ u_output/misframed[6]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
        4    3.9976    0.0546    0.0751    0.3186 v u_output/misframed[6]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0546    0.0007    0.3192 v g_lane[1].u_lane/g_slot[0].u_share/written[35]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3192   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4663    0.0160    0.0044    0.0044 ^ clk (in)
        1   23.9556    0.0149    0.0239    0.0283 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   26.8761    0.0308    0.0766    0.1049 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   11.5629    0.0381    0.0314    0.1363 ^ g_lane[1].u_lane/g_slot[0].u_slot_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        1    0.5569    0.0105    0.0346    0.1709 ^ clock_delay2452/Y (BUFx2_ASAP7_75t_L)
        1    2.4170    0.0193    0.0247    0.1956 ^ clock_delay2451/Y (BUFx2_ASAP7_75t_L)
        1    2.4117    0.0115    0.0237    0.2192 ^ clkbuf_regs_9_/Y (BUFx24_ASAP7_75t_SL)
        8   30.4678    0.0280    0.0260    0.2452 ^ clkbuf_0_g_lane[1].u_lane/g_slot[0].slot_clk_regs/Y (BUFx24_ASAP7_75t_SL)
       15   14.8782    0.0193    0.0362    0.2815 ^ clkbuf_3_1_0_g_lane[1].u_lane/g_slot[0].slot_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                       0.0200    0.0020    0.2835 ^ g_lane[1].u_lane/g_slot[0].u_share/written[35]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2935   clock uncertainty
                                -0.0144    0.2790   clock reconvergence pessimism
                                 0.0074    0.2864   library hold time
                                           0.2864   data required time
   -------------------------------------------------------------------------------------
                                           0.2864   data required time
                                          -0.3192   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0328   slack (MET)

hold at FF, mode scan
---------------------

::

   Startpoint: u_loader/u_lister/word_count[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_tower[0].g_parity[0].u_ram/u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4211    0.0082    0.0020    0.0020 ^ clk (in)
        1   23.9103    0.0097    0.0135    0.0155 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   23.0627    0.0208    0.0543    0.0698 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   19.6348    0.0308    0.0160    0.0858 ^ u_loader_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
        4   20.0779    0.0150    0.0336    0.1193 ^ clkbuf_0_loader_clk/Y (BUFx24_ASAP7_75t_SL)
        2    8.2769    0.0093    0.0239    0.1432 ^ clkbuf_2_1_0_loader_clk/Y (BUFx16f_ASAP7_75t_SL)
       10   32.5472    0.0192    0.0198    0.1630 ^ clkbuf_3_2__f_loader_clk/Y (BUFx24_ASAP7_75t_SL)
        5    8.5511    0.0090    0.0186    0.1816 ^ clkbuf_leaf_27_loader_clk/Y (BUFx16f_ASAP7_75t_SL)
       16    9.0230    0.0141    0.0149    0.1965 ^ u_loader/u_lister/_4808__clone13/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0151    0.0018    0.1983 ^ u_loader/u_lister/word_count[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    4.5590    0.0339    0.0394    0.2377 ^ u_loader/u_lister/word_count[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2   11.3706    0.0636    0.0387    0.2765 v u_loader/u_lister/_3560_/Y (INVx1_ASAP7_75t_R)
                       0.0477    0.0010    0.2774 v g_tower[0].g_parity[0].u_ram/u_macro/wd_in[15] (fakeram7_128x64)
                                           0.2774   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9596    0.0090    0.0026    0.0026 ^ clk (in)
        1   24.4489    0.0097    0.0151    0.0177 ^ clock_port/Y (BUFx24_ASAP7_75t_SL)
       12   31.5581    0.0235    0.0626    0.0804 ^ clock_source/Y (BUFx24_ASAP7_75t_SL)
        2   19.4182    0.0106    0.0189    0.0993 ^ clock_root/Y (BUFx24_ASAP7_75t_SL)
        2   11.5356    0.0161    0.0503    0.1496 ^ clkbuf_0_clock_root_net/Y (BUFx24_ASAP7_75t_SL)
        4   25.6142    0.0157    0.0215    0.1711 ^ clkbuf_1_1__f_clock_root_net/Y (BUFx24_ASAP7_75t_SL)
        4    9.9797    0.0096    0.0233    0.1944 ^ clkbuf_leaf_2_clock_root_net/Y (BUFx16f_ASAP7_75t_SL)
        1   25.3497    0.0365    0.0265    0.2209 ^ g_tower[0].g_parity[0].u_ram/u_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0279    0.0029    0.2239 ^ g_tower[0].g_parity[0].u_ram/u_macro/clk (fakeram7_128x64)
                                 0.0100    0.2339   clock uncertainty
                                -0.0106    0.2233   clock reconvergence pessimism
                                 0.0500    0.2733   library hold time
                                           0.2733   data required time
   -------------------------------------------------------------------------------------
                                           0.2733   data required time
                                          -0.2774   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0041   slack (MET)

The 20 worst setup endpoints at SS
----------------------------------

``make setup-endpoints`` on the final database with the sign-off's ``SS.spef``: each endpoint's worst path, the hold cells and
repair repeaters on it with their delay (arc and the wire it drives), and the skew (capture less launch clock arrival, without
CRPR). Slack and delays in ps.

=======================================================================  ==========  ===============================================================  ==========  =========  =========  ==============  =========
endpoint                                                                 slack (ps)  startpoint                                                       hold cells  hold (ps)  repeaters  repeaters (ps)  skew (ps)
=======================================================================  ==========  ===============================================================  ==========  =========  =========  ==============  =========
``g_lane[1].u_lane/g_slot[0].u_share/centroid_x[6]$_DFFE_PP_/D``         +99.5       ``g_tower[1].g_parity[1].u_ram/u_macro/rd_out[20]``              none        0.0        5          302.9           -71.4
``g_lane[1].u_lane/g_slot[1].u_share/fraction_partial[48]$_DFFE_PP_/D``  +106.7      ``g_lane[1].u_lane/quotient[155]$_DFFE_PP_/QN``                  none        0.0        2          127.5           -29.4
``g_lane[0].u_lane/g_slot[2].u_share/share_low[23]$_DFFE_PP_/D``         +106.9      ``g_lane[0].u_lane/energy[274]$_DFFE_PP_/QN``                    none        0.0        3          237.7           -25.1
``g_lane[0].u_lane/g_slot[2].u_share/share_high[21]$_DFFE_PP_/D``        +109.3      ``g_lane[0].u_lane/energy[279]$_DFFE_PP_/QN``                    none        0.0        2          148.7           -21.9
``g_lane[1].u_lane/g_slot[0].u_share/centroid_x[1]$_DFFE_PP_/D``         +111.9      ``g_tower[1].g_parity[1].u_ram/u_macro/rd_out[20]``              none        0.0        7          380.7           -72.7
``g_lane[1].u_lane/g_slot[1].u_share/share_high[21]$_DFFE_PP_/D``        +114.3      ``g_lane[1].u_lane/g_slot[1].u_share/valid[19]$_SDFF_PN0_/QN``   none        0.0        4          226.1           -47.0
``g_lane[0].u_lane/g_slot[1].u_share/share_low[23]$_DFFE_PP_/D``         +117.9      ``g_lane[0].u_lane/energy[274]$_DFFE_PP_/QN``                    none        0.0        3          203.5           -46.9
``g_lane[1].u_lane/g_slot[1].u_share/fraction_partial[23]$_DFFE_PP_/D``  +118.8      ``g_lane[1].u_lane/quotient[151]$_DFFE_PP_/QN``                  none        0.0        3          166.6           -54.4
``g_lane[1].u_lane/g_slot[1].u_share/fraction_partial[45]$_DFFE_PP_/D``  +119.0      ``g_lane[1].u_lane/quotient[155]$_DFFE_PP_/QN``                  none        0.0        2          127.5           -37.8
``g_lane[1].u_lane/g_slot[2].u_share/share_high[21]$_DFFE_PP_/D``        +119.6      ``g_lane[1].u_lane/g_slot[2].u_share/valid[19]$_SDFF_PN0_/QN``   none        0.0        2          179.1           -43.3
``g_lane[1].u_lane/g_slot[2].u_share/share_low[23]$_DFFE_PP_/D``         +119.7      ``g_lane[1].u_lane/energy[272]$_DFFE_PP_/QN``                    none        0.0        3          216.2           -28.4
``g_lane[1].u_lane/g_slot[1].u_share/fraction_partial[24]$_DFFE_PP_/D``  +121.9      ``g_lane[1].u_lane/quotient[151]$_DFFE_PP_/QN``                  none        0.0        3          166.6           -54.4
``u_reducer/stage_x[4]$_DFFE_PP_/D``                                     +123.4      ``u_reducer/held[0]$_SDFF_PN0_/QN``                              none        0.0        9          449.6           -30.3
``u_reducer/stage_x[1]$_DFFE_PP_/D``                                     +123.6      ``u_reducer/held[0]$_SDFF_PN0_/QN``                              none        0.0        9          444.8           -28.4
``g_lane[1].u_lane/g_slot[1].u_share/fraction_partial[47]$_DFFE_PP_/D``  +124.6      ``g_lane[1].u_lane/quotient[155]$_DFFE_PP_/QN``                  none        0.0        2          127.5           -37.5
``g_lane[1].u_lane/g_slot[0].u_share/younger_sum[19]$_DFFE_PP_/D``       +124.7      ``g_lane[1].u_lane/g_slot[0].u_share/younger_hit$_DFFE_PP_/QN``  none        0.0        2          110.4           -52.4
``g_lane[1].u_lane/g_slot[1].u_share/u_bank/u_macro/wdata_in[41]``       +124.9      ``g_lane[1].u_lane/g_slot[1].u_share/older_hit$_DFFE_PP_/QN``    none        0.0        2          128.1           -20.4
``g_lane[1].u_lane/g_slot[0].u_share/centroid_x[4]$_DFFE_PP_/D``         +125.6      ``g_tower[1].g_parity[1].u_ram/u_macro/rd_out[20]``              none        0.0        6          360.2           -72.7
``g_lane[0].u_lane/g_slot[0].u_share/share_high[21]$_DFFE_PP_/D``        +126.3      ``g_lane[0].u_lane/g_slot[0].u_share/valid[19]$_SDFF_PN0_/QN``   none        0.0        3          269.5           -60.3
``g_lane[1].u_lane/g_slot[1].u_share/share_high[20]$_DFFE_PP_/D``        +127.1      ``g_lane[1].u_lane/g_slot[1].u_share/valid[19]$_SDFF_PN0_/QN``   none        0.0        4          226.1           -42.7
=======================================================================  ==========  ===============================================================  ==========  =========  =========  ==============  =========
