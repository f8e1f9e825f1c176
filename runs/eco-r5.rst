eco-r5: the freeze ECO rebuilt on the routed base by make signoff, SIGNOFF PASS
===============================================================================

``make signoff RECORD=1`` ran at commit ``a0e9565`` in the checkout of
``signoff-r5`` (no local changes, beside the locked limits), whose build
folder held that run's base. The base's stages up to routing were kept,
their inputs' content being unchanged; the base's closure, GDS, views and
sign-off ran again (``signoff-r6``). The freeze ECO was then built from the
base's routed database on 8 threads and signed off. The whole command took
1 hour 46 minutes.

================ ====== ======= ======= ====== ======= ====== ========
ECO stage        apply  synth   netlist route  gds     views  sign-off
================ ====== ======= ======= ====== ======= ====== ========
minutes          0.0    3.1     0.5     58.8   7.2     5.1    20.9
================ ====== ======= ======= ====== ======= ====== ========

Netlist change
--------------

::

  eco: cells added 141, flops 21
  eco: largest legalizing move 6.966 um
  eco: 297 nets changed

The five ``FREEZE`` flops are SDFHx4, the enable inverter INVx4, the request
inverter INVx3, and three decode gates x2 (commit ``151fcae``, from
``eco-r4``); the count is unchanged. No cell of the base moved.

Routing round
-------------

::

  eco_route: 297 nets to reroute
  eco_route: guides cleared on 38763 nets, kept on 9501 nets beside the changes, 297 nets to route
  eco_route: round 0 ends with 19 markers
  eco_route: 19 markers lie only on nets that this stage did not route
  eco_route: no signal net in the markers to route again
  eco_route: 297 nets rerouted in 58.6 minutes

Pin access took 9.7 minutes, then:

============== ====== ====== ====== ====== ====== ====== ======
Iteration      0      1      2      3      4      5      6
Markers        1,290  212    193    37     20     20     19
Minutes        17.7   16.0   1.8    1.5    0.4    0.0    10.9
============== ====== ====== ====== ====== ====== ====== ======

The 19 markers are Metal Spacing on M1 (6) and M2 (13) between the base's
clock trunks and clock port nets (``clknet_0_core_clk``,
``clknet_1_0_0_core_clk``, ``clknet_1_1_0_core_clk``, ``clknet_0_axi_clk``,
``core_clk``, ``axi_clk``) and ``VDD`` or ``VSS``, on wires that the round
did not touch; they are the router's double spacing of the clock's
non-default rule, and sign-off's routing check, which holds those nets to
the LEF's spacing, passed with 0 violations. With the new cell sizes the
first round left no marker on a net of its own, so no repair round ran.
Wire length 357,642 um (base 353,065 um), 554,886 vias; the router's peak
memory was 22.0 GB.

Sign-off
--------

::

  SIGNOFF PASS porphyry_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because the ECO's sign-off runs inside the
patched copy (``build/eco/src``), beside which there is no lock; the
configuration includes the same locked limits file as the base's, and the
base's sign-off in the same command compared the lock and passed. ``record``
wrote the ECO's first row set, which is kept as ``runs/signoff_eco.csv``.

============================== ========================= =======================
Figure                         ECO                       base (``signoff-r6``)
============================== ========================= =======================
setup, func, SS / TT / FF      +0.3 / +170.6 / +234.0 ps +28.2 / +170.4 / +234.1 ps
hold, func, SS / TT / FF       +39.3 / +25.1 / +15.0 ps  +39.2 / +26.3 / +14.8 ps
hold, shift, SS / TT / FF      +39.5 / +25.1 / +15.0 ps  +39.8 / +22.6 / +11.5 ps
slew, capacitance              0 over; worst slew        0 over
                               ``eco_50/B`` 0.285 ns
power at SS, workload          26.50 mW (macros 11.25)   26.46 mW
static drop at SS, VDD / VSS   1.42% / 1.57%             1.41% / 1.57%
routing, DRC, LVS, equivalence clean                     clean
frozen                         0 changes; 21 new flops   not applicable
                               on clock leaves (listed)
cells added / moved            141 / 0 (at most 150/400) not applicable
nets rerouted                  391                       not applicable
utilization                    55.9%                     55.8%
bench coverage                 98.5% lines, 98.1%        pass
                               branches
mutants                        29 of 30, 19 of 20        28 of 30, 19 of 20
============================== ========================= =======================

The worst setup path at SS is the ECO's lanes-active decode: from
``g_lane[2].u_lane.state[1]`` through the base's inverter ``_45760_``
(INVx1, 15.6 fF, 110 ps), the new ``eco_5`` (OR4x1, 86 ps), ``eco_7``,
``eco_9``, ``eco_10`` and the request inverter ``eco_11`` into the base's
``u_context_init`` decode, ending at ``even_shift[0]`` with +0.3 ps; the next
four paths share it (+0.7 to +2.8 ps). In ``eco-r4`` the same cells, resized
on the old round's wires, gave +20.4 ps: the new round placed and routed
``eco_5`` differently. This is the thinnest margin of either revision.

After the run, an OpenSTA session on this database with sign-off's SS
parasitics resized ``eco_5`` and ``eco_6`` from OR4x1 to OR4x2: the worst
setup slack fell from +0.25 ps to -9.46 ps, because the larger inputs load
the base's inverter ``_45760_``, which drives the path's largest step. A
stronger gate there does not help; taking the lanes' state from their
flops' ``QN`` into a NAND of the ECO's own, so that the decode no longer
loads the base's inverters, is the change expected to restore margin; it
was neither measured nor made in this release.

The two surviving mutants are those of ``eco-r4`` (numbers 23 and 99), both
extra regfile reads that the ports do not show.

Own checks
----------

::

  PASS scan_shift: 8 chains shift their pattern through, longest 908 stages
  FAIL scan_shift: 1 of 8 chains differ from scan_chains.txt
  FAIL targets: 1 of 3 missed (utilization 55.9%, SLVT 12.7%, 52924 instances)

The scan shift simulation passed every chain (902, 902, 903, 902, 908, 904,
903 and 131 stages), but the order check of chain 4 failed because the
check took only SDFHx1 for a scan flop and the five ``FREEZE`` flops are
SDFHx4. Commit ``28c4e9e`` takes every SDFHx strength; run again on this
run's netlist, the check passed:

::

  scan_shift: 6455 scan flops in the netlist
  PASS scan_shift: 8 chains shift their pattern through, longest 908 stages

and its self-test on the same netlist still failed the broken chain, as it
must. The targets check misses only the utilization, as in the base
(``signoff/pending``): 52,924 instances, SLVT 12.7%.

Worst paths
-----------

The ten worst setup and hold paths of each mode and corner of the ECO, from
``scripts/worst_paths.tcl`` on the ECO's final database and the SPEF of its
views (the same report that ``make worst-paths`` gives for the base), run
after the make command:

::

  worst_paths: func SS setup, 22 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
         0.3  g_lane[2].u_lane.state[1]$_SDFF_PP0_/QN      u_context_init.even_shift[0]$_SDFFE_PP0P_/D  108.1 ps in INVx1_ASAP7_75t_L _45760_/Y, wires 49.5 ps
         0.7  g_lane[2].u_lane.state[1]$_SDFF_PP0_/QN      u_context_init.even_shift[3]$_SDFFE_PP0P_/D  108.1 ps in INVx1_ASAP7_75t_L _45760_/Y, wires 49.4 ps
         1.3  g_lane[2].u_lane.state[1]$_SDFF_PP0_/QN      u_context_init.even_shift[2]$_SDFFE_PP0P_/D  108.1 ps in INVx1_ASAP7_75t_L _45760_/Y, wires 49.3 ps
         2.6  g_lane[2].u_lane.state[1]$_SDFF_PP0_/QN      u_context_init.stage_address[3]$_SDFFE_PP0P_/D 108.1 ps in INVx1_ASAP7_75t_L _45760_/Y, wires 48.9 ps
         2.8  g_lane[2].u_lane.state[1]$_SDFF_PP0_/QN      u_context_init.even_shift[1]$_SDFFE_PP0P_/D  108.1 ps in INVx1_ASAP7_75t_L _45760_/Y, wires 49.2 ps
         4.1  g_lane[2].u_lane.state[1]$_SDFF_PP0_/QN      u_context_init.stage_address[4]$_SDFFE_PP0P_/D 108.1 ps in INVx1_ASAP7_75t_L _45760_/Y, wires 47.1 ps
         7.9  g_lane[2].u_lane.state[1]$_SDFF_PP0_/QN      u_context_init.stage_address[1]$_SDFFE_PP0P_/D 108.1 ps in INVx1_ASAP7_75t_L _45760_/Y, wires 47.7 ps
         8.3  g_lane[2].u_lane.state[1]$_SDFF_PP0_/QN      u_context_init.stage_address[0]$_SDFFE_PP0P_/D 108.1 ps in INVx1_ASAP7_75t_L _45760_/Y, wires 47.6 ps
         9.3  g_lane[2].u_lane.state[1]$_SDFF_PP0_/QN      u_context_init.odd_shift[2]$_SDFFE_PP0P_/D   108.1 ps in INVx1_ASAP7_75t_L _45760_/Y, wires 47.5 ps
        10.1  g_lane[2].u_lane.state[1]$_SDFF_PP0_/QN      u_context_init.stage_address[5]$_SDFFE_PP0P_/D 108.1 ps in INVx1_ASAP7_75t_L _45760_/Y, wires 46.8 ps
  worst_paths: func SS hold, 20 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        39.3  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 33.5 ps in BUFx2_ASAP7_75t_L input379/Y, wires 6.7 ps
        39.9  cmt_data[13]                                 u_version_manager.command_level[2]$_SDFFE_PP0P_/D 33.7 ps in BUFx2_ASAP7_75t_L input374/Y, wires 6.7 ps
        42.1  cmt_data[2]                                  u_version_manager.command_mask[2]$_SDFFE_PP0P_/D 34.7 ps in BUFx2_ASAP7_75t_L input378/Y, wires 7.1 ps
        42.2  g_lane[5].u_lane.data_frozen$_DFF_P_/QN      g_lane[5].u_lane.update_frozen$_DFF_P_/SI    0.1 ps in wire to g_lane[5].u_lane.update_frozen$_DFF_P_/SI, wires 0.1 ps
        42.4  cmt_data[1]                                  u_version_manager.command_mask[1]$_SDFFE_PP0P_/D 35.2 ps in BUFx2_ASAP7_75t_L input377/Y, wires 7.5 ps
        42.5  u_version_manager.u_copy.store_enable[10]$_SDFF_PP0_/QN u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI 0.2 ps in wire to u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI, wires 0.2 ps
        42.9  cmt_data[10]                                 u_version_manager.command_lane[2]$_SDFFE_PP0P_/D 34.9 ps in BUFx2_ASAP7_75t_L input371/Y, wires 8.0 ps
        43.0  u_axi_regs.u_core.freeze_enable$_SDFFE_PP0P_/QN u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI 1.6 ps in wire to u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI, wires 1.6 ps
        43.0  cmt_data[6]                                  u_version_manager.command_mask[6]$_SDFFE_PP0P_/D 33.8 ps in BUFx2_ASAP7_75t_L input382/Y, wires 8.7 ps
        43.2  cmt_data[9]                                  u_version_manager.command_lane[1]$_SDFFE_PP0P_/D 35.6 ps in BUFx2_ASAP7_75t_L input385/Y, wires 7.4 ps
  worst_paths: func TT setup, 22 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
       170.6  res_ready                                    u_result_merge.res_data[31]$_SDFFE_PP0P_/D   63.2 ps in OA211x2_ASAP7_75t_SL _78230_/Y, wires 77.3 ps
       177.3  res_ready                                    u_result_merge.res_data[30]$_SDFFE_PP0P_/D   59.1 ps in OA211x2_ASAP7_75t_SL _53785_/Y, wires 71.1 ps
       183.4  res_ready                                    u_result_merge.res_data[14]$_SDFFE_PP0P_/D   81.4 ps in OA211x2_ASAP7_75t_L _53913_/Y, wires 78.1 ps
       185.7  res_ready                                    u_result_merge.res_data[26]$_SDFFE_PP0P_/D   81.3 ps in OA211x2_ASAP7_75t_L _53818_/Y, wires 78.8 ps
       186.4  res_ready                                    u_result_merge.res_data[15]$_SDFFE_PP0P_/D   81.1 ps in OA211x2_ASAP7_75t_L _53904_/Y, wires 78.2 ps
       187.4  res_ready                                    u_result_merge.res_data[25]$_SDFFE_PP0P_/D   81.4 ps in OA211x2_ASAP7_75t_L _53825_/Y, wires 78.6 ps
       187.6  res_ready                                    u_result_merge.res_data[27]$_SDFFE_PP0P_/D   82.4 ps in OA211x2_ASAP7_75t_L _53809_/Y, wires 78.7 ps
       187.6  res_ready                                    u_result_merge.res_data[21]$_SDFFE_PP0P_/D   81.3 ps in OA211x2_ASAP7_75t_L _53857_/Y, wires 78.7 ps
       188.2  res_ready                                    u_result_merge.res_data[17]$_SDFFE_PP0P_/D   79.1 ps in OA211x2_ASAP7_75t_L _53887_/Y, wires 75.1 ps
       189.0  res_ready                                    u_result_merge.res_data[28]$_SDFFE_PP0P_/D   81.2 ps in OA211x2_ASAP7_75t_L _53801_/Y, wires 78.2 ps
  worst_paths: func TT hold, 20 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        25.1  g_lane[5].u_lane.data_frozen$_DFF_P_/QN      g_lane[5].u_lane.update_frozen$_DFF_P_/SI    0.1 ps in wire to g_lane[5].u_lane.update_frozen$_DFF_P_/SI, wires 0.1 ps
        26.3  u_version_manager.u_copy.store_enable[10]$_SDFF_PP0_/QN u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI 0.2 ps in wire to u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI, wires 0.2 ps
        26.6  u_axi_regs.u_core.freeze_enable$_SDFFE_PP0P_/QN u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI 1.6 ps in wire to u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI, wires 1.6 ps
        27.1  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 22.2 ps in OA211x2_ASAP7_75t_SL _54136_/Y, wires 6.3 ps
        27.5  cmt_data[13]                                 u_version_manager.command_level[2]$_SDFFE_PP0P_/D 22.6 ps in OA211x2_ASAP7_75t_SL _78746_/Y, wires 6.4 ps
        27.7  g_lane[7].u_lane.data_frozen$_DFF_P_/QN      g_lane[7].u_lane.update_frozen$_DFF_P_/SI    0.2 ps in wire to g_lane[7].u_lane.update_frozen$_DFF_P_/SI, wires 0.2 ps
        28.2  g_lane[2].u_lane.dirty[50]$_SDFFE_PP0P_/QN   g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI 0.4 ps in wire to g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI, wires 0.4 ps
        28.5  g_lane[6].u_lane.data_frozen$_DFF_P_/QN      g_lane[6].u_lane.update_frozen$_DFF_P_/SI    0.3 ps in wire to g_lane[6].u_lane.update_frozen$_DFF_P_/SI, wires 0.3 ps
        28.7  g_lane[2].u_lane.data_frozen$_DFF_P_/QN      g_lane[2].u_lane.update_frozen$_DFF_P_/SI    0.3 ps in wire to g_lane[2].u_lane.update_frozen$_DFF_P_/SI, wires 0.3 ps
        28.8  g_lane[2].u_lane.result_data[11]$_SDFFE_PP0P_/QN g_lane[2].u_lane.rate[10]$_SDFFE_PP0P_/SI    0.2 ps in wire to g_lane[2].u_lane.rate[10]$_SDFFE_PP0P_/SI, wires 0.2 ps
  worst_paths: func FF setup, 22 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
       234.0  res_ready                                    u_result_merge.res_data[31]$_SDFFE_PP0P_/D   54.9 ps in OA211x2_ASAP7_75t_SL _78230_/Y, wires 75.7 ps
       235.9  res_ready                                    u_result_merge.res_data[26]$_SDFFE_PP0P_/D   71.6 ps in OA211x2_ASAP7_75t_L _53818_/Y, wires 81.8 ps
       235.9  res_ready                                    u_result_merge.res_data[14]$_SDFFE_PP0P_/D   71.4 ps in OA211x2_ASAP7_75t_L _53913_/Y, wires 81.1 ps
       237.2  res_ready                                    u_result_merge.res_data[25]$_SDFFE_PP0P_/D   71.6 ps in OA211x2_ASAP7_75t_L _53825_/Y, wires 81.6 ps
       237.3  res_ready                                    u_result_merge.res_data[27]$_SDFFE_PP0P_/D   72.4 ps in OA211x2_ASAP7_75t_L _53809_/Y, wires 81.7 ps
       237.5  res_ready                                    u_result_merge.res_data[21]$_SDFFE_PP0P_/D   71.5 ps in OA211x2_ASAP7_75t_L _53857_/Y, wires 81.6 ps
       238.0  res_ready                                    u_result_merge.res_data[15]$_SDFFE_PP0P_/D   71.3 ps in OA211x2_ASAP7_75t_L _53904_/Y, wires 81.2 ps
       238.5  res_ready                                    u_result_merge.res_data[28]$_SDFFE_PP0P_/D   71.4 ps in OA211x2_ASAP7_75t_L _53801_/Y, wires 81.2 ps
       239.6  res_ready                                    u_result_merge.res_data[30]$_SDFFE_PP0P_/D   51.1 ps in OA211x2_ASAP7_75t_SL _53785_/Y, wires 69.7 ps
       240.9  res_ready                                    u_result_merge.res_data[19]$_SDFFE_PP0P_/D   70.8 ps in OA211x2_ASAP7_75t_L _53873_/Y, wires 80.0 ps
  worst_paths: func FF hold, 20 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        15.0  u_version_manager.u_copy.lane_copy_write_data[23]$_SDFFE_PP0P_/QN g_lane[2].u_lane.u_regfile.u_macro/wdata_in[23] 26.1 ps in BUFx2_ASAP7_75t_L place7955/Y, wires 11.5 ps
        16.2  g_lane[5].u_lane.data_frozen$_DFF_P_/QN      g_lane[5].u_lane.update_frozen$_DFF_P_/SI    0.1 ps in wire to g_lane[5].u_lane.update_frozen$_DFF_P_/SI, wires 0.1 ps
        16.8  g_lane[2].u_lane.dirty[50]$_SDFFE_PP0P_/QN   g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI 0.4 ps in wire to g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI, wires 0.4 ps
        17.2  g_lane[5].u_lane.combine_data[10]$_SDFFE_PP0P_/QN g_lane[5].u_lane.u_regfile.u_macro/wdata_in[10] 33.5 ps in HB4xp67_ASAP7_75t_L hold9127/Y, wires 1.2 ps
        17.4  scan_in[2]                                   g_lane[2].u_lane.flush_data[2]$_SDFFE_PP0P_/SI 45.4 ps in HB4xp67_ASAP7_75t_L hold8772/Y, wires 5.8 ps
        17.6  u_version_manager.tag_valid[19]$_SDFFCE_PP0P_/QN u_version_manager.tag_root[14][1]$_SDFFCE_PN0P_/SI 1.1 ps in wire to u_version_manager.tag_root[14][1]$_SDFFCE_PN0P_/SI, wires 1.1 ps
        17.7  g_lane[5].u_lane.combine_data[3]$_SDFFE_PP0P_/QN g_lane[5].u_lane.u_regfile.u_macro/wdata_in[3] 34.1 ps in HB4xp67_ASAP7_75t_L hold9084/Y, wires 1.3 ps
        17.7  g_lane[2].u_lane.rate[24]$_SDFFE_PP0P_/QN    g_lane[3].u_lane.rate[25]$_SDFFE_PP0P_/SI    0.6 ps in wire to g_lane[3].u_lane.rate[25]$_SDFFE_PP0P_/SI, wires 0.6 ps
        17.8  u_version_manager.u_copy.lane_copy_write_data[24]$_SDFFE_PP0P_/QN g_lane[2].u_lane.u_regfile.u_macro/wdata_in[24] 29.9 ps in BUFx2_ASAP7_75t_L place7954/Y, wires 18.0 ps
        17.8  g_lane[0].u_lane.result_data[3]$_SDFFE_PP0P_/QN g_lane[1].u_lane.result_data[25]$_SDFFE_PP0P_/SI 0.8 ps in wire to g_lane[1].u_lane.result_data[25]$_SDFFE_PP0P_/SI, wires 0.8 ps
  worst_paths: shift SS setup, 12 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
      5404.7  s_axi_wvalid                                 u_axi_regs.write_data[29]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 41.2 ps
      5406.3  s_axi_wvalid                                 u_axi_regs.write_data[30]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 40.2 ps
      5406.9  s_axi_wvalid                                 u_axi_regs.write_data[31]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 39.9 ps
      5408.2  s_axi_wvalid                                 u_axi_regs.write_data[11]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 38.8 ps
      5409.1  s_axi_wvalid                                 u_axi_regs.write_data[24]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 38.3 ps
      5410.5  s_axi_wvalid                                 u_axi_regs.write_data[10]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 37.7 ps
      5411.2  s_axi_wvalid                                 u_axi_regs.write_data[28]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 37.8 ps
      5411.9  s_axi_wvalid                                 u_axi_regs.write_data[13]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 37.9 ps
      5412.7  s_axi_wvalid                                 u_axi_regs.state[5]$_DFF_P_/D                94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 50.9 ps
      5412.9  s_axi_wvalid                                 u_axi_regs.write_strobe[3]$_SDFFE_PP0P_/D    94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 36.0 ps
  worst_paths: shift SS hold, 10 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        39.5  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 33.5 ps in BUFx2_ASAP7_75t_L input379/Y, wires 6.7 ps
        40.1  cmt_data[13]                                 u_version_manager.command_level[2]$_SDFFE_PP0P_/D 33.7 ps in BUFx2_ASAP7_75t_L input374/Y, wires 6.7 ps
        42.2  g_lane[5].u_lane.data_frozen$_DFF_P_/QN      g_lane[5].u_lane.update_frozen$_DFF_P_/SI    0.1 ps in wire to g_lane[5].u_lane.update_frozen$_DFF_P_/SI, wires 0.1 ps
        42.3  cmt_data[2]                                  u_version_manager.command_mask[2]$_SDFFE_PP0P_/D 34.7 ps in BUFx2_ASAP7_75t_L input378/Y, wires 7.1 ps
        42.5  u_version_manager.u_copy.store_enable[10]$_SDFF_PP0_/QN u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI 0.2 ps in wire to u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI, wires 0.2 ps
        42.6  cmt_data[1]                                  u_version_manager.command_mask[1]$_SDFFE_PP0P_/D 35.2 ps in BUFx2_ASAP7_75t_L input377/Y, wires 7.5 ps
        43.0  u_axi_regs.u_core.freeze_enable$_SDFFE_PP0P_/QN u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI 1.6 ps in wire to u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI, wires 1.6 ps
        43.1  cmt_data[10]                                 u_version_manager.command_lane[2]$_SDFFE_PP0P_/D 34.9 ps in BUFx2_ASAP7_75t_L input371/Y, wires 8.0 ps
        43.2  cmt_data[6]                                  u_version_manager.command_mask[6]$_SDFFE_PP0P_/D 33.8 ps in BUFx2_ASAP7_75t_L input382/Y, wires 8.7 ps
        43.5  cmt_data[9]                                  u_version_manager.command_lane[1]$_SDFFE_PP0P_/D 35.6 ps in BUFx2_ASAP7_75t_L input385/Y, wires 7.4 ps
  worst_paths: shift TT setup, 12 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
      5576.3  s_axi_wvalid                                 u_axi_regs.write_data[29]$_SDFFE_PP0P_/D     63.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 40.4 ps
      5576.3  s_axi_arvalid                                u_axi_regs.s_axi_rdata[10]$_SDFFE_PP0P_/D    70.4 ps in wire to _48599_/A2, wires 82.0 ps
      5576.6  s_axi_arvalid                                u_axi_regs.s_axi_rdata[13]$_SDFFE_PP0P_/D    69.9 ps in wire to _48588_/A2, wires 81.5 ps
      5576.6  s_axi_arvalid                                u_axi_regs.s_axi_rdata[26]$_SDFFE_PP0P_/D    70.2 ps in wire to _48537_/A2, wires 81.9 ps
      5576.6  s_axi_arvalid                                u_axi_regs.s_axi_rdata[31]$_SDFFE_PP0P_/D    70.2 ps in wire to _79139_/A2, wires 81.8 ps
      5577.6  s_axi_wvalid                                 u_axi_regs.write_data[30]$_SDFFE_PP0P_/D     63.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 39.4 ps
      5577.8  s_axi_arvalid                                u_axi_regs.s_axi_rdata[12]$_SDFFE_PP0P_/D    70.3 ps in wire to _48592_/A2, wires 82.0 ps
      5578.1  s_axi_wvalid                                 u_axi_regs.write_data[31]$_SDFFE_PP0P_/D     63.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 39.1 ps
      5578.3  s_axi_arvalid                                u_axi_regs.s_axi_rdata[29]$_SDFFE_PP0P_/D    68.1 ps in wire to _48527_/A2, wires 79.8 ps
      5579.1  s_axi_arvalid                                u_axi_regs.s_axi_rdata[18]$_SDFFE_PP0P_/D    67.1 ps in HB4xp67_ASAP7_75t_L hold10009/Y, wires 77.9 ps
  worst_paths: shift TT hold, 10 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        25.1  g_lane[5].u_lane.data_frozen$_DFF_P_/QN      g_lane[5].u_lane.update_frozen$_DFF_P_/SI    0.1 ps in wire to g_lane[5].u_lane.update_frozen$_DFF_P_/SI, wires 0.1 ps
        26.3  u_version_manager.u_copy.store_enable[10]$_SDFF_PP0_/QN u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI 0.2 ps in wire to u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI, wires 0.2 ps
        26.3  s_axi_awvalid                                u_axi_regs.state[2]$_DFF_P_/D                32.4 ps in BUFx2_ASAP7_75t_L input410/Y, wires 10.4 ps
        26.6  u_axi_regs.u_core.freeze_enable$_SDFFE_PP0P_/QN u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI 1.6 ps in wire to u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI, wires 1.6 ps
        27.0  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 22.2 ps in OA211x2_ASAP7_75t_SL _54136_/Y, wires 6.3 ps
        27.4  cmt_data[13]                                 u_version_manager.command_level[2]$_SDFFE_PP0P_/D 22.6 ps in OA211x2_ASAP7_75t_SL _78746_/Y, wires 6.4 ps
        27.7  g_lane[7].u_lane.data_frozen$_DFF_P_/QN      g_lane[7].u_lane.update_frozen$_DFF_P_/SI    0.2 ps in wire to g_lane[7].u_lane.update_frozen$_DFF_P_/SI, wires 0.2 ps
        28.2  g_lane[2].u_lane.dirty[50]$_SDFFE_PP0P_/QN   g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI 0.4 ps in wire to g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI, wires 0.4 ps
        28.5  g_lane[6].u_lane.data_frozen$_DFF_P_/QN      g_lane[6].u_lane.update_frozen$_DFF_P_/SI    0.3 ps in wire to g_lane[6].u_lane.update_frozen$_DFF_P_/SI, wires 0.3 ps
        28.7  g_lane[2].u_lane.data_frozen$_DFF_P_/QN      g_lane[2].u_lane.update_frozen$_DFF_P_/SI    0.3 ps in wire to g_lane[2].u_lane.update_frozen$_DFF_P_/SI, wires 0.3 ps
  worst_paths: shift FF setup, 12 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
      5648.4  s_axi_arvalid                                u_axi_regs.s_axi_rdata[13]$_SDFFE_PP0P_/D    73.7 ps in wire to _48588_/A2, wires 84.4 ps
      5648.9  s_axi_arvalid                                u_axi_regs.s_axi_rdata[10]$_SDFFE_PP0P_/D    74.2 ps in wire to _48599_/A2, wires 84.9 ps
      5649.2  s_axi_arvalid                                u_axi_regs.s_axi_rdata[26]$_SDFFE_PP0P_/D    74.0 ps in wire to _48537_/A2, wires 84.8 ps
      5649.2  s_axi_arvalid                                u_axi_regs.s_axi_rdata[31]$_SDFFE_PP0P_/D    74.0 ps in wire to _79139_/A2, wires 84.7 ps
      5649.8  s_axi_arvalid                                u_axi_regs.s_axi_rdata[12]$_SDFFE_PP0P_/D    74.2 ps in wire to _48592_/A2, wires 84.9 ps
      5651.1  s_axi_arvalid                                u_axi_regs.s_axi_rdata[29]$_SDFFE_PP0P_/D    71.7 ps in wire to _48527_/A2, wires 82.5 ps
      5651.2  s_axi_arvalid                                u_axi_regs.s_axi_rdata[24]$_SDFFE_PP0P_/D    73.9 ps in wire to _48544_/A2, wires 84.6 ps
      5651.4  s_axi_arvalid                                u_axi_regs.s_axi_rdata[11]$_SDFFE_PP0P_/D    73.6 ps in wire to _48596_/A2, wires 84.3 ps
      5652.4  s_axi_arvalid                                u_axi_regs.s_axi_rdata[18]$_SDFFE_PP0P_/D    69.7 ps in wire to _48567_/A2, wires 80.5 ps
      5652.6  s_axi_arvalid                                u_axi_regs.s_axi_rdata[19]$_SDFFE_PP0P_/D    70.7 ps in wire to _48564_/A2, wires 81.5 ps
  worst_paths: shift FF hold, 10 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        15.3  s_axi_awvalid                                u_axi_regs.state[2]$_DFF_P_/D                23.7 ps in BUFx2_ASAP7_75t_L input410/Y, wires 10.5 ps
        16.2  g_lane[5].u_lane.data_frozen$_DFF_P_/QN      g_lane[5].u_lane.update_frozen$_DFF_P_/SI    0.1 ps in wire to g_lane[5].u_lane.update_frozen$_DFF_P_/SI, wires 0.1 ps
        16.8  g_lane[2].u_lane.dirty[50]$_SDFFE_PP0P_/QN   g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI 0.4 ps in wire to g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI, wires 0.4 ps
        17.4  scan_in[2]                                   g_lane[2].u_lane.flush_data[2]$_SDFFE_PP0P_/SI 45.4 ps in HB4xp67_ASAP7_75t_L hold8772/Y, wires 5.8 ps
        17.6  u_version_manager.tag_valid[19]$_SDFFCE_PP0P_/QN u_version_manager.tag_root[14][1]$_SDFFCE_PN0P_/SI 1.1 ps in wire to u_version_manager.tag_root[14][1]$_SDFFCE_PN0P_/SI, wires 1.1 ps
        17.7  g_lane[2].u_lane.rate[24]$_SDFFE_PP0P_/QN    g_lane[3].u_lane.rate[25]$_SDFFE_PP0P_/SI    0.6 ps in wire to g_lane[3].u_lane.rate[25]$_SDFFE_PP0P_/SI, wires 0.6 ps
        17.8  g_lane[0].u_lane.result_data[3]$_SDFFE_PP0P_/QN g_lane[1].u_lane.result_data[25]$_SDFFE_PP0P_/SI 0.8 ps in wire to g_lane[1].u_lane.result_data[25]$_SDFFE_PP0P_/SI, wires 0.8 ps
        17.9  u_axi_regs.u_core.freeze_enable$_SDFFE_PP0P_/QN u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI 1.7 ps in wire to u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI, wires 1.7 ps
        17.9  g_lane[7].u_lane.data_frozen$_DFF_P_/QN      g_lane[7].u_lane.update_frozen$_DFF_P_/SI    0.2 ps in wire to g_lane[7].u_lane.update_frozen$_DFF_P_/SI, wires 0.2 ps
        17.9  bin_data[54]                                 g_lane[3].u_lane.u_intake.capture_data[6]$_SDFFE_PP0P_/D 33.9 ps in HB4xp67_ASAP7_75t_L hold8927/Y, wires 1.1 ps

Views
-----

``make eco-views`` wrote ``build/porphyry-eco/views/``: ``porphyry.gds``,
``porphyry.lef``, ``porphyry.v``, Liberty and SPEF for SS, TT and FF, each
corner in its own session, and the four SDC files.

Picture
-------

``runs/eco-r5.png`` (``make eco-picture``) shows the final layout with the
141 new cells marked as magenta squares: the register block's cells below
the store band, one decode cell at the north edge, and each lane's compare,
flags and gates beside its regfile along the south edge.

.. image:: eco-r5.png
