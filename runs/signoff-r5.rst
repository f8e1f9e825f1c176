signoff-r5: the base rebuilt from a clean checkout, SIGNOFF PASS again
=======================================================================

``make signoff RECORD=1`` ran in a clean checkout of commit ``8a51d42``
beside the locked limits, with ``build/`` a fresh link under ``/var/cache``,
on a new machine of the same kind. It built the base from synthesis to GDS
and views on 8 threads, then ran ``signoff run --record``, the typical-corner
power, the own checks and the worst paths.

================ ====== ====== ====== ====== ====== ======= ======= ====== =====
Stage            synth  floor  place  cts    grt    route   closure report views
================ ====== ====== ====== ====== ====== ======= ======= ====== =====
minutes          3.1    2.8    10.8   6.1    13.3   134.1   6.2     6.4    5.4
================ ====== ====== ====== ====== ====== ======= ======= ====== =====

From the start to the GDS took 3 hours 7 minutes; the sign-off run then
took 24 minutes with 8 parallel checks. Global route had no overflow and the
detailed router ended with no marker at its 60th iteration.

The run repeats ``signoff-r4`` exactly. The closure read the same -9.9 ps
before repair and made the same 7 swaps:

::

  closure: before repair
  worst slack max -9.9
  worst slack min 14.8
  closure: after the swaps
  worst slack max 11.8
  closure: 0 nets with a routing marker
  closure: 0 cells added, 7 resized, 0 moved, 0 nets to reroute, 3.8 minutes
  apply_swaps: 7 cells swapped

and ``runs/signoff.csv`` came out byte for byte as that of ``signoff-r4``.

Sign-off
--------

::

  SIGNOFF PASS porphyry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In this checkout ``lock`` ran and passed. The figures are those of
``signoff-r4``: setup at SS/TT/FF +28.2/+170.4/+234.1 ps; hold, functional,
+39.2/+26.3/+14.8 ps; hold, shift, +39.8/+22.6/+11.5 ps; power 26.46 mW at SS
on the workload; static drop at SS 1.41% (VDD) and 1.57% (VSS); 0 router
markers and 0 DRC markers beyond the kit's 43,766 stock ones.

Power and drop at both corners, on the workload, fed at the 450 bump points
of each net:

============= ============ ========== ============ ============ ============
Corner        total        macros     leakage      drop VDD     drop VSS
============= ============ ========== ============ ============ ============
SS (sign-off) 26.46 mW     11.25 mW   3.41 mW      1.41%        1.57%
TT            28.92 mW     11.25 mW   2.69 mW      1.37%        1.46%
============= ============ ========== ============ ============ ============

Own checks
----------

::

  PASS scan_shift: 8 chains shift their pattern through, longest 901 stages
  PASS four_state: no unknown control output in 747 cycles after release
  PASS: crossing skew within 30.0 ps
    target                             measured       limit                result
    utilization, cells and macros      55.8%          56% to 65%           FAIL
    SLVT share of standard cells       12.8% (6078)   at most 32%          pass
    instances                          52783          50,000 within 10%    pass
  FAIL macro_power: 8 macros over budget in estimates from typical-only views, worst per stream: workload regfile 1.44 mW, store 0.48 mW; all-distinct regfile 6.13 mW, store 0.13 mW

The two failures are the listed misses of ``signoff/pending`` (utilization
and macro power on the all-distinct stream); ``make signoff`` therefore ends
with an error after the sign-off passes. The instance count is 52,783:
28,200 logic cells, 6,434 flops, 11,791 buffers and inverters, 1,132 clock
tree cells and gates, 5,206 taps and 20 macros, with 64,296 fill and decap
cells not counted.

Worst paths
-----------

The ten worst setup and hold paths of each mode and corner, from
``make worst-paths`` on the final database with the signed-off SPEF of each
corner. Each line gives the slack, the start and end points, the largest
single delay step and the wire delay in total. A heading counts the paths
found, up to ten in each path group, of which the ten worst are listed.

Setup at SS is set by one path family: from ``command_opcode[1]`` of the
version manager to the store dirty bits of level 0, where the largest step is
an AND3 of 100 ps and the wires add about 190 ps. Functional hold at FF is
set by the copy engine's write data into lane 2's regfile (14.8 ps), then by
scan links between flops and by macro write data behind the hold cells. In
shift mode at FF the ports set it: AXI write address bits into
``u_axi_regs.address`` (11.5 ps). Shift-mode setup has more than 5.4 ns to spare
at 10 ns.

::

  worst_paths: func SS setup, 22 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        28.2  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][248]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 190.9 ps
        28.6  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][206]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 195.4 ps
        28.6  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][207]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 195.3 ps
        29.0  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][236]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 195.4 ps
        29.3  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][251]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 194.0 ps
        29.4  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][250]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 192.8 ps
        29.6  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][204]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 193.9 ps
        29.7  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][223]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 195.1 ps
        30.3  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][253]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 192.2 ps
        30.4  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][216]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 189.7 ps
  worst_paths: func SS hold, 20 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        39.2  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 33.5 ps in BUFx2_ASAP7_75t_L input379/Y, wires 6.7 ps
        39.8  cmt_data[13]                                 u_version_manager.command_level[2]$_SDFFE_PP0P_/D 33.7 ps in BUFx2_ASAP7_75t_L input374/Y, wires 6.7 ps
        42.0  cmt_data[2]                                  u_version_manager.command_mask[2]$_SDFFE_PP0P_/D 34.7 ps in BUFx2_ASAP7_75t_L input378/Y, wires 7.1 ps
        42.3  cmt_data[1]                                  u_version_manager.command_mask[1]$_SDFFE_PP0P_/D 35.2 ps in BUFx2_ASAP7_75t_L input377/Y, wires 7.5 ps
        42.5  u_version_manager.u_copy.store_enable[10]$_SDFF_PP0_/QN u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI 0.2 ps in wire to u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI, wires 0.2 ps
        42.8  cmt_data[10]                                 u_version_manager.command_lane[2]$_SDFFE_PP0P_/D 34.9 ps in BUFx2_ASAP7_75t_L input371/Y, wires 8.0 ps
        42.9  cmt_data[6]                                  u_version_manager.command_mask[6]$_SDFFE_PP0P_/D 33.8 ps in BUFx2_ASAP7_75t_L input382/Y, wires 8.7 ps
        43.1  cmt_data[9]                                  u_version_manager.command_lane[1]$_SDFFE_PP0P_/D 35.6 ps in BUFx2_ASAP7_75t_L input385/Y, wires 7.4 ps
        44.2  g_lane[1].u_lane.dirty[91]$_SDFFE_PP0P_/QN   g_lane[1].u_lane.dirty[106]$_SDFFE_PP0P_/SI  0.7 ps in wire to g_lane[1].u_lane.dirty[106]$_SDFFE_PP0P_/SI, wires 0.7 ps
        44.4  bin_data[61]                                 g_lane[3].u_lane.u_intake.capture_data[13]$_SDFFE_PP0P_/D 36.8 ps in OR2x2_ASAP7_75t_SL _57481_/Y, wires 15.4 ps
  worst_paths: func TT setup, 22 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
       170.4  res_ready                                    u_result_merge.res_data[31]$_SDFFE_PP0P_/D   63.2 ps in OA211x2_ASAP7_75t_SL _78230_/Y, wires 77.3 ps
       177.1  res_ready                                    u_result_merge.res_data[30]$_SDFFE_PP0P_/D   59.1 ps in OA211x2_ASAP7_75t_SL _53785_/Y, wires 71.1 ps
       183.1  res_ready                                    u_result_merge.res_data[14]$_SDFFE_PP0P_/D   81.4 ps in OA211x2_ASAP7_75t_L _53913_/Y, wires 78.1 ps
       185.4  res_ready                                    u_result_merge.res_data[26]$_SDFFE_PP0P_/D   81.3 ps in OA211x2_ASAP7_75t_L _53818_/Y, wires 78.8 ps
       186.2  res_ready                                    u_result_merge.res_data[15]$_SDFFE_PP0P_/D   81.1 ps in OA211x2_ASAP7_75t_L _53904_/Y, wires 78.2 ps
       187.2  res_ready                                    u_result_merge.res_data[25]$_SDFFE_PP0P_/D   81.4 ps in OA211x2_ASAP7_75t_L _53825_/Y, wires 78.6 ps
       187.4  res_ready                                    u_result_merge.res_data[27]$_SDFFE_PP0P_/D   82.4 ps in OA211x2_ASAP7_75t_L _53809_/Y, wires 78.7 ps
       187.4  res_ready                                    u_result_merge.res_data[21]$_SDFFE_PP0P_/D   81.3 ps in OA211x2_ASAP7_75t_L _53857_/Y, wires 78.7 ps
       188.0  res_ready                                    u_result_merge.res_data[17]$_SDFFE_PP0P_/D   79.1 ps in OA211x2_ASAP7_75t_L _53887_/Y, wires 75.1 ps
       188.7  res_ready                                    u_result_merge.res_data[28]$_SDFFE_PP0P_/D   81.2 ps in OA211x2_ASAP7_75t_L _53801_/Y, wires 78.2 ps
  worst_paths: func TT hold, 20 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        26.3  u_version_manager.u_copy.store_enable[10]$_SDFF_PP0_/QN u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI 0.2 ps in wire to u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI, wires 0.2 ps
        26.6  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 22.2 ps in OA211x2_ASAP7_75t_SL _54136_/Y, wires 6.3 ps
        27.0  cmt_data[13]                                 u_version_manager.command_level[2]$_SDFFE_PP0P_/D 22.6 ps in OA211x2_ASAP7_75t_SL _78746_/Y, wires 6.4 ps
        28.2  g_lane[2].u_lane.dirty[50]$_SDFFE_PP0P_/QN   g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI 0.4 ps in wire to g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI, wires 0.4 ps
        28.6  cmt_data[2]                                  u_version_manager.command_mask[2]$_SDFFE_PP0P_/D 23.0 ps in BUFx2_ASAP7_75t_L input378/Y, wires 6.7 ps
        28.7  cmt_data[1]                                  u_version_manager.command_mask[1]$_SDFFE_PP0P_/D 23.2 ps in BUFx2_ASAP7_75t_L input377/Y, wires 7.0 ps
        28.8  g_lane[2].u_lane.result_data[11]$_SDFFE_PP0P_/QN g_lane[2].u_lane.rate[10]$_SDFFE_PP0P_/SI    0.2 ps in wire to g_lane[2].u_lane.rate[10]$_SDFFE_PP0P_/SI, wires 0.2 ps
        28.9  u_version_manager.store_dirty[0][1499]$_SDFFCE_PP0P_/QN u_version_manager.store_dirty[0][1371]$_SDFFCE_PP0P_/SI 0.2 ps in wire to u_version_manager.store_dirty[0][1371]$_SDFFCE_PP0P_/SI, wires 0.2 ps
        29.0  g_lane[1].u_lane.update_context[6]$_SDFF_PP0_/QN g_lane[4].u_lane.data_candidate[1]$_SDFF_PP0_/SI 0.3 ps in wire to g_lane[4].u_lane.data_candidate[1]$_SDFF_PP0_/SI, wires 0.3 ps
        29.1  u_version_manager.store_dirty[0][1169]$_SDFFCE_PN0P_/QN u_version_manager.store_dirty[0][1195]$_SDFFCE_PN0P_/SI 0.6 ps in wire to u_version_manager.store_dirty[0][1195]$_SDFFCE_PN0P_/SI, wires 0.6 ps
  worst_paths: func FF setup, 22 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
       234.1  res_ready                                    u_result_merge.res_data[31]$_SDFFE_PP0P_/D   54.9 ps in OA211x2_ASAP7_75t_SL _78230_/Y, wires 75.7 ps
       236.0  res_ready                                    u_result_merge.res_data[26]$_SDFFE_PP0P_/D   71.6 ps in OA211x2_ASAP7_75t_L _53818_/Y, wires 81.8 ps
       236.1  res_ready                                    u_result_merge.res_data[14]$_SDFFE_PP0P_/D   71.4 ps in OA211x2_ASAP7_75t_L _53913_/Y, wires 81.1 ps
       237.3  res_ready                                    u_result_merge.res_data[25]$_SDFFE_PP0P_/D   71.6 ps in OA211x2_ASAP7_75t_L _53825_/Y, wires 81.6 ps
       237.4  res_ready                                    u_result_merge.res_data[27]$_SDFFE_PP0P_/D   72.4 ps in OA211x2_ASAP7_75t_L _53809_/Y, wires 81.7 ps
       237.6  res_ready                                    u_result_merge.res_data[21]$_SDFFE_PP0P_/D   71.5 ps in OA211x2_ASAP7_75t_L _53857_/Y, wires 81.6 ps
       238.2  res_ready                                    u_result_merge.res_data[15]$_SDFFE_PP0P_/D   71.3 ps in OA211x2_ASAP7_75t_L _53904_/Y, wires 81.2 ps
       238.7  res_ready                                    u_result_merge.res_data[28]$_SDFFE_PP0P_/D   71.4 ps in OA211x2_ASAP7_75t_L _53801_/Y, wires 81.2 ps
       239.7  res_ready                                    u_result_merge.res_data[30]$_SDFFE_PP0P_/D   51.1 ps in OA211x2_ASAP7_75t_SL _53785_/Y, wires 69.7 ps
       241.0  res_ready                                    u_result_merge.res_data[19]$_SDFFE_PP0P_/D   70.8 ps in OA211x2_ASAP7_75t_L _53873_/Y, wires 80.0 ps
  worst_paths: func FF hold, 20 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        14.8  u_version_manager.u_copy.lane_copy_write_data[23]$_SDFFE_PP0P_/QN g_lane[2].u_lane.u_regfile.u_macro/wdata_in[23] 26.1 ps in BUFx2_ASAP7_75t_L place7955/Y, wires 11.5 ps
        16.8  g_lane[2].u_lane.dirty[50]$_SDFFE_PP0P_/QN   g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI 0.4 ps in wire to g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI, wires 0.4 ps
        17.3  g_lane[5].u_lane.combine_data[10]$_SDFFE_PP0P_/QN g_lane[5].u_lane.u_regfile.u_macro/wdata_in[10] 33.5 ps in HB4xp67_ASAP7_75t_L hold9127/Y, wires 1.2 ps
        17.3  scan_in[2]                                   g_lane[2].u_lane.flush_data[2]$_SDFFE_PP0P_/SI 45.4 ps in HB4xp67_ASAP7_75t_L hold8772/Y, wires 5.8 ps
        17.6  u_version_manager.u_copy.lane_copy_write_data[22]$_SDFFE_PP0P_/QN g_lane[2].u_lane.u_regfile.u_macro/wdata_in[22] 26.7 ps in BUFx2_ASAP7_75t_L place7957/Y, wires 9.2 ps
        17.6  u_version_manager.tag_valid[19]$_SDFFCE_PP0P_/QN u_version_manager.tag_root[14][1]$_SDFFCE_PN0P_/SI 1.1 ps in wire to u_version_manager.tag_root[14][1]$_SDFFCE_PN0P_/SI, wires 1.1 ps
        17.7  g_lane[2].u_lane.rate[24]$_SDFFE_PP0P_/QN    g_lane[3].u_lane.rate[25]$_SDFFE_PP0P_/SI    0.6 ps in wire to g_lane[3].u_lane.rate[25]$_SDFFE_PP0P_/SI, wires 0.6 ps
        17.7  u_version_manager.u_copy.lane_copy_write_data[24]$_SDFFE_PP0P_/QN g_lane[2].u_lane.u_regfile.u_macro/wdata_in[24] 29.9 ps in BUFx2_ASAP7_75t_L place7954/Y, wires 18.0 ps
        17.7  g_lane[5].u_lane.combine_data[3]$_SDFFE_PP0P_/QN g_lane[5].u_lane.u_regfile.u_macro/wdata_in[3] 34.1 ps in HB4xp67_ASAP7_75t_L hold9084/Y, wires 1.3 ps
        17.8  bin_data[54]                                 g_lane[3].u_lane.u_intake.capture_data[6]$_SDFFE_PP0P_/D 33.9 ps in HB4xp67_ASAP7_75t_L hold8927/Y, wires 1.1 ps
  worst_paths: shift SS setup, 12 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
      5412.0  s_axi_wvalid                                 u_axi_regs.write_data[29]$_SDFFE_PP0P_/D     94.3 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 41.6 ps
      5413.5  s_axi_wvalid                                 u_axi_regs.write_data[30]$_SDFFE_PP0P_/D     94.3 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 40.6 ps
      5414.2  s_axi_wvalid                                 u_axi_regs.write_data[31]$_SDFFE_PP0P_/D     94.3 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 40.3 ps
      5415.6  s_axi_wvalid                                 u_axi_regs.write_data[11]$_SDFFE_PP0P_/D     94.3 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 39.2 ps
      5416.3  s_axi_wvalid                                 u_axi_regs.write_data[24]$_SDFFE_PP0P_/D     94.3 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 38.7 ps
      5417.8  s_axi_wvalid                                 u_axi_regs.write_data[10]$_SDFFE_PP0P_/D     94.3 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 38.1 ps
      5418.5  s_axi_wvalid                                 u_axi_regs.write_data[28]$_SDFFE_PP0P_/D     94.3 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 38.2 ps
      5419.2  s_axi_wvalid                                 u_axi_regs.write_data[13]$_SDFFE_PP0P_/D     94.3 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 38.3 ps
      5419.8  s_axi_wvalid                                 u_axi_regs.state[5]$_DFF_P_/D                94.3 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 51.2 ps
      5420.1  s_axi_wvalid                                 u_axi_regs.write_strobe[3]$_SDFFE_PP0P_/D    94.3 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 36.4 ps
  worst_paths: shift SS hold, 10 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        39.8  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 33.5 ps in BUFx2_ASAP7_75t_L input379/Y, wires 6.7 ps
        40.5  cmt_data[13]                                 u_version_manager.command_level[2]$_SDFFE_PP0P_/D 33.7 ps in BUFx2_ASAP7_75t_L input374/Y, wires 6.7 ps
        40.9  s_axi_awaddr[8]                              u_axi_regs.address[6]$_SDFFE_PP0P_/D         28.7 ps in OA211x2_ASAP7_75t_SL _48465_/Y, wires 1.7 ps
        41.3  s_axi_awaddr[3]                              u_axi_regs.address[1]$_SDFFE_PP0P_/D         29.0 ps in OA211x2_ASAP7_75t_SL _48486_/Y, wires 2.2 ps
        42.2  s_axi_awvalid                                u_axi_regs.state[2]$_DFF_P_/D                47.3 ps in BUFx2_ASAP7_75t_L input410/Y, wires 8.0 ps
        42.5  u_version_manager.u_copy.store_enable[10]$_SDFF_PP0_/QN u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI 0.2 ps in wire to u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI, wires 0.2 ps
        42.6  cmt_data[2]                                  u_version_manager.command_mask[2]$_SDFFE_PP0P_/D 34.7 ps in BUFx2_ASAP7_75t_L input378/Y, wires 7.1 ps
        42.9  cmt_data[1]                                  u_version_manager.command_mask[1]$_SDFFE_PP0P_/D 35.2 ps in BUFx2_ASAP7_75t_L input377/Y, wires 7.5 ps
        43.4  s_axi_awaddr[4]                              u_axi_regs.address[2]$_SDFFE_PP0P_/D         29.0 ps in OA211x2_ASAP7_75t_SL _48482_/Y, wires 2.1 ps
        43.4  cmt_data[10]                                 u_version_manager.command_lane[2]$_SDFFE_PP0P_/D 34.9 ps in BUFx2_ASAP7_75t_L input371/Y, wires 8.0 ps
  worst_paths: shift TT setup, 12 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
      5581.0  s_axi_arvalid                                u_axi_regs.s_axi_rdata[13]$_SDFFE_PP0P_/D    69.7 ps in wire to _48588_/A2, wires 81.2 ps
      5581.0  s_axi_wvalid                                 u_axi_regs.write_data[29]$_SDFFE_PP0P_/D     63.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 40.7 ps
      5581.2  s_axi_arvalid                                u_axi_regs.s_axi_rdata[10]$_SDFFE_PP0P_/D    70.2 ps in wire to _48599_/A2, wires 81.8 ps
      5581.5  s_axi_arvalid                                u_axi_regs.s_axi_rdata[26]$_SDFFE_PP0P_/D    70.1 ps in wire to _48537_/A2, wires 81.6 ps
      5581.5  s_axi_arvalid                                u_axi_regs.s_axi_rdata[31]$_SDFFE_PP0P_/D    70.0 ps in wire to _79139_/A2, wires 81.6 ps
      5582.2  s_axi_arvalid                                u_axi_regs.s_axi_rdata[12]$_SDFFE_PP0P_/D    70.2 ps in wire to _48592_/A2, wires 81.8 ps
      5582.4  s_axi_wvalid                                 u_axi_regs.write_data[30]$_SDFFE_PP0P_/D     63.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 39.7 ps
      5582.9  s_axi_wvalid                                 u_axi_regs.write_data[31]$_SDFFE_PP0P_/D     63.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 39.4 ps
      5583.2  s_axi_arvalid                                u_axi_regs.s_axi_rdata[29]$_SDFFE_PP0P_/D    67.9 ps in wire to _48527_/A2, wires 79.5 ps
      5583.7  s_axi_arvalid                                u_axi_regs.s_axi_rdata[24]$_SDFFE_PP0P_/D    70.0 ps in wire to _48544_/A2, wires 81.5 ps
  worst_paths: shift TT hold, 10 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        22.6  s_axi_awvalid                                u_axi_regs.state[2]$_DFF_P_/D                31.8 ps in BUFx2_ASAP7_75t_L input410/Y, wires 7.9 ps
        22.8  s_axi_awaddr[8]                              u_axi_regs.address[6]$_SDFFE_PP0P_/D         20.5 ps in OA211x2_ASAP7_75t_SL _48465_/Y, wires 1.5 ps
        24.3  s_axi_awaddr[3]                              u_axi_regs.address[1]$_SDFFE_PP0P_/D         20.6 ps in OA211x2_ASAP7_75t_SL _48486_/Y, wires 1.8 ps
        25.5  s_axi_awaddr[4]                              u_axi_regs.address[2]$_SDFFE_PP0P_/D         20.7 ps in OA211x2_ASAP7_75t_SL _48482_/Y, wires 1.7 ps
        26.3  u_version_manager.u_copy.store_enable[10]$_SDFF_PP0_/QN u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI 0.2 ps in wire to u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI, wires 0.2 ps
        26.7  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 22.2 ps in OA211x2_ASAP7_75t_SL _54136_/Y, wires 6.3 ps
        27.2  cmt_data[13]                                 u_version_manager.command_level[2]$_SDFFE_PP0P_/D 22.6 ps in OA211x2_ASAP7_75t_SL _78746_/Y, wires 6.4 ps
        27.3  s_axi_awaddr[7]                              u_axi_regs.address[5]$_SDFFE_PP0P_/D         20.9 ps in OA211x2_ASAP7_75t_SL _48469_/Y, wires 1.4 ps
        28.2  g_lane[2].u_lane.dirty[50]$_SDFFE_PP0P_/QN   g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI 0.4 ps in wire to g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI, wires 0.4 ps
        28.7  cmt_data[2]                                  u_version_manager.command_mask[2]$_SDFFE_PP0P_/D 23.0 ps in BUFx2_ASAP7_75t_L input378/Y, wires 6.7 ps
  worst_paths: shift FF setup, 12 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
      5651.5  s_axi_arvalid                                u_axi_regs.s_axi_rdata[13]$_SDFFE_PP0P_/D    73.5 ps in wire to _48588_/A2, wires 84.1 ps
      5652.5  s_axi_arvalid                                u_axi_regs.s_axi_rdata[10]$_SDFFE_PP0P_/D    74.1 ps in wire to _48599_/A2, wires 84.7 ps
      5652.7  s_axi_arvalid                                u_axi_regs.s_axi_rdata[26]$_SDFFE_PP0P_/D    73.9 ps in wire to _48537_/A2, wires 84.5 ps
      5652.7  s_axi_arvalid                                u_axi_regs.s_axi_rdata[31]$_SDFFE_PP0P_/D    73.9 ps in wire to _79139_/A2, wires 84.5 ps
      5652.9  s_axi_arvalid                                u_axi_regs.s_axi_rdata[12]$_SDFFE_PP0P_/D    74.0 ps in wire to _48592_/A2, wires 84.7 ps
      5654.3  s_axi_arvalid                                u_axi_regs.s_axi_rdata[24]$_SDFFE_PP0P_/D    73.8 ps in wire to _48544_/A2, wires 84.4 ps
      5654.5  s_axi_arvalid                                u_axi_regs.s_axi_rdata[11]$_SDFFE_PP0P_/D    73.5 ps in wire to _48596_/A2, wires 84.1 ps
      5654.7  s_axi_arvalid                                u_axi_regs.s_axi_rdata[29]$_SDFFE_PP0P_/D    71.6 ps in wire to _48527_/A2, wires 82.3 ps
      5655.9  s_axi_arvalid                                u_axi_regs.s_axi_rdata[18]$_SDFFE_PP0P_/D    69.5 ps in wire to _48567_/A2, wires 80.2 ps
      5656.1  s_axi_arvalid                                u_axi_regs.s_axi_rdata[19]$_SDFFE_PP0P_/D    70.6 ps in wire to _48564_/A2, wires 81.2 ps
  worst_paths: shift FF hold, 10 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        11.5  s_axi_awaddr[8]                              u_axi_regs.address[6]$_SDFFE_PP0P_/D         15.9 ps in OA211x2_ASAP7_75t_SL _48465_/Y, wires 1.4 ps
        12.0  s_axi_awvalid                                u_axi_regs.state[2]$_DFF_P_/D                23.3 ps in BUFx2_ASAP7_75t_L input410/Y, wires 8.0 ps
        13.3  s_axi_awaddr[3]                              u_axi_regs.address[1]$_SDFFE_PP0P_/D         16.0 ps in OA211x2_ASAP7_75t_SL _48486_/Y, wires 1.6 ps
        13.8  s_axi_awaddr[4]                              u_axi_regs.address[2]$_SDFFE_PP0P_/D         16.1 ps in OA211x2_ASAP7_75t_SL _48482_/Y, wires 1.5 ps
        15.2  s_axi_awaddr[7]                              u_axi_regs.address[5]$_SDFFE_PP0P_/D         16.2 ps in OA211x2_ASAP7_75t_SL _48469_/Y, wires 1.3 ps
        16.8  g_lane[2].u_lane.dirty[50]$_SDFFE_PP0P_/QN   g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI 0.4 ps in wire to g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI, wires 0.4 ps
        17.0  scan_in[2]                                   g_lane[2].u_lane.flush_data[2]$_SDFFE_PP0P_/SI 45.4 ps in HB4xp67_ASAP7_75t_L hold8772/Y, wires 5.8 ps
        17.2  s_axi_awaddr[5]                              u_axi_regs.address[3]$_SDFFE_PP0P_/D         17.1 ps in OA211x2_ASAP7_75t_SL _48477_/Y, wires 1.8 ps
        17.6  bin_data[54]                                 g_lane[3].u_lane.u_intake.capture_data[6]$_SDFFE_PP0P_/D 33.9 ps in HB4xp67_ASAP7_75t_L hold8927/Y, wires 1.1 ps
        17.6  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 17.2 ps in OA211x2_ASAP7_75t_SL _54136_/Y, wires 6.0 ps

Not run: ``signoff run --release`` on this database.
