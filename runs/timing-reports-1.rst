timing-reports-1: timing reports of the final layouts
=====================================================

``make timing-reports`` timed the layouts of commit cb8e660, after the last
grid and clock change, at both levels and flat, in both modes at SS and FF.
The same layouts were signed off in ``signoff-closure-1``. Every TNS and every
count of failing endpoints and of slew, capacitance and fanout violations is
0. The excerpt below is ``build/reports/excerpt.txt`` from
``make timing-excerpt``, with the clock paths shortened.

The reports read the SDC between two reads of the SPEF, as sign-off does, but
they load both clocks' libraries of one corner in one session and pick the
port budgets' reference registers themselves, so their worst slacks differ
from sign-off's by a few picoseconds (tile setup +28.5 ps here, +38.2 ps in
sign-off, on different paths). Sign-off's figures are the ones of record.

Timing on the final layouts (make timing-reports)::

  level  mode   corner  setup_wns_ps  setup_tns_ps  setup_endpoints  hold_wns_ps  hold_tns_ps  hold_endpoints  max_slew  max_capacitance  max_fanout
  tile   func   SS      28.5          0.0           0                27.6         0.0          0               0         0                0
  tile   func   FF      213.6         0.0           0                8.9          0.0          0               0         0                0
  tile   shift  SS      58.6          0.0           0                27.6         0.0          0               0         0                0
  tile   shift  FF      322.5         0.0           0                8.9          0.0          0               0         0                0
  unit   func   SS      61.3          0.0           0                21.5         0.0          0               0         0                0
  unit   func   FF      425.0         0.0           0                8.6          0.0          0               0         0                0
  unit   shift  SS      6235.8        0.0           0                21.5         0.0          0               0         0                0
  unit   shift  FF      6665.2        0.0           0                8.6          0.0          0               0         0                0
  flat   func   SS      15.4          0.0           0                21.6         0.0          0               0         0                0
  flat   func   FF      429.0         0.0           0                5.7          0.0          0               0         0                0
  flat   shift  SS      6235.8        0.0           0                21.6         0.0          0               0         0                0
  flat   shift  FF      6669.3        0.0           0                5.7          0.0          0               0         0                0

Worst setup path, tile, func mode at SS (tile_func_SS.setup.rpt)::

  Startpoint: u_staging_b.read_q[0]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_staging_a.read_q[3]$_SDFF_PP0_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max

  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock clk (rise edge)
                          0.0    0.0   clock source latency
                          ...
       2    1.4   18.9   15.6 1180.6 v _18402_/Y (INVx1_ASAP7_75t_L)
       4    3.3   20.9   33.2 1213.9 v _18974_/Y (AND2x2_ASAP7_75t_L)
       3    1.7   25.1   19.0 1232.9 ^ _18975_/Y (INVx1_ASAP7_75t_L)
       1    0.6   14.4   19.9 1252.8 ^ _20250_/Y (OR3x1_ASAP7_75t_L)
       1    0.7   18.2   34.6 1287.4 ^ _20251_/Y (OA331x1_ASAP7_75t_L)
       1    0.6   10.6    9.6 1297.0 v _20252_/Y (INVx1_ASAP7_75t_L)
       1    0.6   16.4   34.9 1331.9 v _20259_/Y (AO221x1_ASAP7_75t_L)
       1    0.6   11.3   27.9 1359.8 v _20264_/Y (OA21x2_ASAP7_75t_L)
                  11.3    0.1 1359.8 v u_staging_a.read_q[3]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_L)
                              1359.8   data arrival time

                       1250.0 1250.0   clock clk (rise edge)
                          ...
                  28.3    1.8 1416.3 ^ u_staging_a.read_q[3]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
                        -30.0 1386.3   clock uncertainty
                         17.5 1403.8   clock reconvergence pessimism
                        -15.5 1388.4   library setup time
                              1388.4   data required time
  -------------------------------------------------------------------------
                              1388.4   data required time
                              -1359.8   data arrival time
  -------------------------------------------------------------------------
                                28.5   slack (MET)

Worst hold path, tile, func mode at FF (tile_func_FF.hold.rpt)::

  Startpoint: u_store.g_entry[1].beat_q[148]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_store.g_entry[0].beat_q[148]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min

  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock clk (rise edge)
                          0.0    0.0   clock source latency
       1    5.5   18.2    6.2    6.2 ^ clk (in)
       3   11.3   11.9   19.6   25.8 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
       4    8.9   12.0   15.2   41.1 ^ clkbuf_leaf_1_clk/Y (BUFx6f_ASAP7_75t_L)
       1    1.3   10.3   13.1   54.1 ^ u_store.g_entry[1].u_entry_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      14   26.9   20.7   18.6   72.7 ^ clkbuf_0__02310_/Y (BUFx12_ASAP7_75t_L)
      19   11.5   14.7   19.2   91.9 ^ clkbuf_leaf_3__02310_/Y (BUFx6f_ASAP7_75t_L)
                  14.8    0.7   92.6 ^ u_store.g_entry[1].beat_q[148]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       2    1.4   16.9   37.3  129.9 v u_store.g_entry[1].beat_q[148]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                  16.9    0.1  130.0 v u_store.g_entry[0].beat_q[148]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                               130.0   data arrival time

                          0.0    0.0   clock clk (rise edge)
                          ...
                  17.8    2.7  110.5 ^ u_store.g_entry[0].beat_q[148]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         10.0  120.5   clock uncertainty
                         -6.4  114.1   clock reconvergence pessimism
                          6.9  121.1   library hold time
                               121.1   data required time
  -------------------------------------------------------------------------
                               121.1   data required time
                              -130.0   data arrival time
  -------------------------------------------------------------------------
                                 8.9   slack (MET)

Worst setup path, unit, func mode at SS (unit_func_SS.setup.rpt)::

  Startpoint: u_count_collector.pair_sum_q[32]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_count_collector.quad_sum_q[31]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max

  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock clk (rise edge)
                          0.0    0.0   clock source latency
                          ...
       2    1.6   20.7   28.4 1247.8 v _23021_/Y (MAJx2_ASAP7_75t_SL)
       2    1.7   18.7   29.2 1276.9 v _23023_/Y (MAJx2_ASAP7_75t_SL)
       1    1.5   18.2   28.0 1305.0 v _23026_/Y (MAJx2_ASAP7_75t_SL)
       2    1.6   74.3   35.6 1340.6 ^ _23027_/CON (FAx1_ASAP7_75t_L)
       1    1.6   18.9   32.2 1372.8 ^ _23034_/Y (MAJx2_ASAP7_75t_SL)
       1    1.5   47.9   25.9 1398.7 v _23035_/CON (FAx1_ASAP7_75t_L)
       1    0.9   63.3   36.1 1434.8 ^ _23037_/CON (FAx1_ASAP7_75t_L)
       1    0.8   13.3   23.7 1458.5 ^ _23039_/Y (XOR2x2_ASAP7_75t_SL)
                  13.3    0.1 1458.6 ^ u_count_collector.quad_sum_q[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                              1458.6   data arrival time

                       1250.0 1250.0   clock clk (rise edge)
                          ...
                  37.9    0.4 1545.0 ^ u_count_collector.quad_sum_q[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -30.0 1515.0   clock uncertainty
                         30.7 1545.7   clock reconvergence pessimism
                        -25.8 1519.9   library setup time
                              1519.9   data required time
  -------------------------------------------------------------------------
                              1519.9   data required time
                              -1458.6   data arrival time
  -------------------------------------------------------------------------
                                61.3   slack (MET)

Worst hold path, unit, func mode at FF (unit_func_FF.hold.rpt)::

  Startpoint: scan_in[32] (input port clocked by clk)
  Endpoint: u_segment_writer.seg_valid_q[4]$_SDFF_PP0_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min

  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock clk (rise edge)
                          0.0    0.0   clock source latency
                          ...
       4   21.7   15.7   11.9  166.4 ^ clkbuf_0__03380_/Y (BUFx12f_ASAP7_75t_SL)
      15   15.4   12.1   15.4  181.8 ^ clkbuf_leaf_2__03380_/Y (BUFx12f_ASAP7_75t_SL)
                  13.1    1.7  183.5 ^ g_search[1].u_search.a_low_q[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          0.0  183.5 v input external delay
       1    7.4   21.1    7.4  190.9 v scan_in[32] (in)
       1    0.5    5.2   19.3  210.2 v hold13633/Y (BUFx2_ASAP7_75t_R)
       1    0.6    4.9   11.6  221.7 v hold13634/Y (BUFx2_ASAP7_75t_R)
       1    0.6    6.5   16.1  237.8 v hold13635/Y (BUFx4_ASAP7_75t_R)
                   6.5    0.0  237.8 v u_segment_writer.seg_valid_q[4]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
                               237.8   data arrival time

                          0.0    0.0   clock clk (rise edge)
                          ...
                  19.3    1.0  210.1 ^ u_segment_writer.seg_valid_q[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                         10.0  220.1   clock uncertainty
                          0.0  220.1   clock reconvergence pessimism
                          9.1  229.2   library hold time
                               229.2   data required time
  -------------------------------------------------------------------------
                               229.2   data required time
                              -237.8   data arrival time
  -------------------------------------------------------------------------
                                 8.6   slack (MET)

Worst setup path, flat, func mode at SS (flat_func_SS.setup.rpt)::

  Startpoint: u_tile_4/u_frontier.step_hit[4]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_tile_4/u_store.port_data_q[31]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max

  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock clk (rise edge)
                          0.0    0.0   clock source latency
                          ...
       2    2.1   21.5   46.2 1251.1 v u_tile_4/_11886_/Y (MAJx2_ASAP7_75t_L)
       2    2.1   21.6   47.8 1299.0 v u_tile_4/remap1864/Y (MAJx2_ASAP7_75t_L)
       1    0.6   63.5   37.3 1336.2 ^ u_tile_4/_11891_/CON (FAx1_ASAP7_75t_L)
       2    1.4   18.8   47.3 1383.5 ^ u_tile_4/remap1975/Y (MAJx2_ASAP7_75t_L)
       3    3.4   30.2   46.1 1429.6 ^ u_tile_4/_11900_/Y (MAJx2_ASAP7_75t_L)
       1    0.9   27.6   19.1 1448.7 v u_tile_4/remap1875/Y (OAI21x1_ASAP7_75t_R)
       1    0.6   12.1   41.1 1489.8 ^ u_tile_4/_11907_/Y (XOR2x2_ASAP7_75t_L)
       1    0.5   15.2   20.4 1510.2 ^ u_tile_4/_19079_/Y (AO21x1_ASAP7_75t_L)
                  15.2    0.0 1510.2 ^ u_tile_4/u_store.port_data_q[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                              1510.2   data arrival time

                       1250.0 1250.0   clock clk (rise edge)
                          ...
                  26.0    1.0 1562.2 ^ u_tile_4/u_store.port_data_q[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -30.0 1532.2   clock uncertainty
                         25.3 1557.5   clock reconvergence pessimism
                        -32.0 1525.6   library setup time
                              1525.6   data required time
  -------------------------------------------------------------------------
                              1525.6   data required time
                              -1510.2   data arrival time
  -------------------------------------------------------------------------
                                15.4   slack (MET)

Worst hold path, flat, func mode at FF (flat_func_FF.hold.rpt)::

  Startpoint: scan_in[32] (input port clocked by clk)
  Endpoint: u_segment_writer.seg_valid_q[4]$_SDFF_PP0_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min

  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock clk (rise edge)
                          0.0    0.0   clock source latency
                          ...
       4    5.8    8.6   12.9  157.9 ^ u_tile_7/clkbuf_2_2__f_clk/Y (BUFx6f_ASAP7_75t_L)
      19   11.9   21.1   21.9  179.8 ^ u_tile_7/clkbuf_leaf_15_clk/Y (BUFx4_ASAP7_75t_L)
                  21.1    0.4  180.2 ^ u_tile_7/u_compact.position_a_q[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          0.0  180.2 v input external delay
       1    7.4   21.1    7.4  187.6 v scan_in[32] (in)
       1    0.5    5.2   19.3  206.9 v hold13633/Y (BUFx2_ASAP7_75t_R)
       1    0.6    4.9   11.6  218.4 v hold13634/Y (BUFx2_ASAP7_75t_R)
       1    0.6    6.5   16.1  234.5 v hold13635/Y (BUFx4_ASAP7_75t_R)
                   6.5    0.0  234.5 v u_segment_writer.seg_valid_q[4]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
                               234.5   data arrival time

                          0.0    0.0   clock clk (rise edge)
                          ...
                  19.3    1.0  209.7 ^ u_segment_writer.seg_valid_q[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                         10.0  219.7   clock uncertainty
                          0.0  219.7   clock reconvergence pessimism
                          9.1  228.8   library hold time
                               228.8   data required time
  -------------------------------------------------------------------------
                               228.8   data required time
                              -234.5   data arrival time
  -------------------------------------------------------------------------
                                 5.7   slack (MET)
