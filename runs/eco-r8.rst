eco-r8: the freeze ECO with its lanes-active decode from the state flops' QN
============================================================================

Commit ``2fe4583`` changes one part of the ECO's netlist script
(``eco/netlist.tcl``): the decode of the lanes that stream or drain, which
holds a ``FREEZE`` write until the lanes are idle. In ``eco-r5`` to
``eco-r7`` it was an OR tree (two OR4x1 and an OR2x2) beside the register
block on the base's inverters of each lane's ``state[1]``. The worst setup
path of the ECO (+0.25 ps at SS) ran through one of them, ``_45760_``
(INVx1), which drove the wire from the lanes to the register block (108 ps)
into an OR4x1 (86 ps). The decode now reads the flops' ``QN``: an AND4x1 of
four lanes' ``QN`` beside their flops, for each group of four, and a NAND2x2
of the two groups, also beside the flops, which drives the wire to the
register block. The cell count is the same (141, 21 of them flops). Its
logic was checked before the run by evaluating the new gates on all 256
states of the eight lanes, in a scratch copy of the script; the sign-off's
equivalence check covers the final netlist.

The base stayed as built in the clean rebuild of commit ``77ba65b``
(``signoff-r7``), whose design inputs this commit leaves unchanged. In a
clone at ``2fe4583`` with that build folder, ``make eco-signoff RECORD=1``
found the patched copy and its synthesis unchanged (stamps of their inputs'
content) and redid the netlist change, the routing round, the GDS and the
sign-off; ``make eco-views``, ``make eco-worst-paths``, ``make
eco-clock-skew``, ``make eco-macro-power`` and ``make eco-picture``
followed, from commit ``c37d7a9``, which adds the last three of these
targets and changes no design input. 8 threads, with the base of another clean rebuild
routing beside it on the machine.

================ ======= ======= ====== ======= ========
ECO stage        netlist route   gds    views   sign-off
================ ======= ======= ====== ======= ========
minutes          0.4     51.4    6.1    4.3     21.8
================ ======= ======= ====== ======= ========

::

  eco: cells added 141, flops 21
  eco: largest legalizing move 6.966 um
  eco: 297 nets changed
  eco_route: guides cleared on 38447 nets, kept on 9817 nets beside the changes, 297 nets to route
  eco_route: round 0 ends with 19 markers
  eco_route: 19 markers lie only on nets that this stage did not route
  eco_route: 297 nets rerouted in 51.2 minutes

The 19 markers are those of every earlier round, on the base's clock
trunks beside the rails, which the sign-off's routing check, holding the
trunks to the LEF's spacing, does not count.

Sign-off
--------

::

  SIGNOFF PASS porphyry_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

================================ ====================== ======================
Figure                           ``eco-r8``             ``eco-r7``
================================ ====================== ======================
setup, func, SS / TT / FF        +29.0 / +170.6 /       +0.3 / +170.6 /
                                 +234.1 ps              +234.0 ps
hold, func, SS / TT / FF         +40.7 / +24.9 / +14.9  +39.3 / +25.1 / +15.0
                                 ps                     ps
hold, shift, SS / TT / FF        +40.8 / +24.9 / +14.9  +39.5 / +25.1 / +15.0
                                 ps                     ps
power at SS, workload            26.50 mW (macros       26.50 mW (macros
                                 11.25, leakage 3.42)   11.25)
static drop at SS, VDD / VSS     1.42% / 1.57%          1.42% / 1.57%
wire                             357,271 um, 554,761    357,642 um, 554,886
                                 vias                   vias
cells added / moved / removed    141 / 0 / 0            141 / 0 / 0
nets rerouted (``frozen``)       389                    391
utilization                      55.9%                  55.9%
coverage, lines / branches       98.5% / 98.1%          98.5% / 98.1%
mutants, all / control           28 of 30, 19 of 20     29 of 30, 18 of 20
================================ ====================== ======================

``runs/signoff_eco.csv`` was written anew by ``record``. The setup slack
at SS is now that of the base's own worst path (``command_opcode[1]`` to
``store_dirty[0][248]``, +28.2 ps in the base and +29.0 ps here). The hold
slack at FF moved by 0.1 ps, on a base path from the copy engine into lane
2's regfile, as in ``eco-r7``.

The surviving mutants are 2 (the rate clear on ``last``), 23 (the copy
read enable of lane 7 stuck at 1) and 99 (the ECO's ``read_request`` of
lane 5 stuck at 1), all described in ``doc/verification.rst``; mutant 109
was replaced this time.

The ECO's decode
----------------

``scripts/lane_decode_paths.tcl`` reports the worst SS setup path from each
lane's ``state[1]`` and each register-block flop through
``u_axi_regs.u_core.freeze_wait``, on the final database and the SS SPEF of
the views. The ``eco-r7`` column came from the same query in an OpenSTA
session on the ``eco-r7`` database before it was replaced; the script was
written afterwards and gives the ``eco-r8`` column. It fails on the base,
which has no ``freeze_wait``.

=========================== ========= =========
Start                       ``eco-r7`` ``eco-r8``
=========================== ========= =========
lane 0 ``state[1]``         +23.4 ps  +87.4 ps
lane 1                      +100.7    +151.6
lane 2                      +0.3      +92.4
lane 3                      +18.7     +107.6
lane 4                      +20.8     +95.0
lane 5                      +27.7     +111.1
lane 6                      +102.7    +193.9
lane 7                      +108.5    +188.0
``u_axi_regs.access_write`` +35.3     +65.2
``u_axi_regs.address[0]``   +38.3     +43.6
=========================== ========= =========

Lane 2's path now takes 137 ps in its flop (``QN`` with one more load),
78 ps in the AND4x1 and 31 ps in the NAND2x2 that drives the wire, where
it took 110 ps in ``_45760_`` and 86 ps in the OR4x1. With placement
parasitics, before the run, the lanes' paths had gained 77 ps (lane 2:
+35.1 to +112.4 ps); routed, they gained 51 to 92 ps.

Own checks
----------

::

  scan_shift: 6455 scan flops in the netlist
  PASS scan_shift: 8 chains shift their pattern through, longest 908 stages
  FAIL targets: 1 of 3 missed (utilization 55.9%, SLVT 12.7%, 52924 instances)
  clock_skew: axi_clk against core_clk +5.5 ps at SS, limit 30 ps
  PASS: crossing skew within 30.0 ps
  FAIL macro_power: 8 macros over budget in estimates from typical-only views, worst per stream: workload regfile 1.44 mW, store 0.48 mW; all-distinct regfile 6.13 mW, store 0.13 mW

The crossing skew check and the macro power estimate ran on the ECO for the
first time. The skew is +5.5 ps, against +6.5 ps in the base. The macro
power on the patched RTL equals the base's on both streams, since neither
stream writes ``FREEZE``; the all-distinct stream misses as listed in
``signoff/pending``. The targets check misses only the listed utilization.

Picture
-------

``runs/eco-r8.png`` (``make eco-picture``): the new cells as magenta
squares. Against ``runs/eco-r5.png``, the three cells of the lanes-active
decode left the register block below the store band and lie beside the
lanes' state flops, where the spine meets the lane band.

.. image:: eco-r8.png

Worst paths
-----------

``make eco-worst-paths``: the ten worst setup and hold paths of each mode
and corner of the ECO, with the largest step of each path and its wires in
total.

::

  worst_paths: func SS setup, 22 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        29.0  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][248]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 190.5 ps
        29.3  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][206]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 194.9 ps
        29.3  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][207]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 194.8 ps
        29.7  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][236]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 194.9 ps
        30.1  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][251]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 193.5 ps
        30.1  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][250]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 192.3 ps
        30.3  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][204]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 193.4 ps
        30.4  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][223]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 194.6 ps
        31.1  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][253]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 191.7 ps
        31.2  u_version_manager.command_opcode[1]$_SDFFE_PP0P_/QN u_version_manager.store_dirty[0][216]$_SDFFCE_PN0P_/D 100.1 ps in AND3x1_ASAP7_75t_L _69184_/Y, wires 189.2 ps
  worst_paths: func SS hold, 20 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        40.7  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 33.5 ps in BUFx2_ASAP7_75t_L input379/Y, wires 6.7 ps
        41.4  cmt_data[13]                                 u_version_manager.command_level[2]$_SDFFE_PP0P_/D 33.7 ps in BUFx2_ASAP7_75t_L input374/Y, wires 6.7 ps
        42.0  g_lane[5].u_lane.data_frozen$_DFF_P_/QN      g_lane[5].u_lane.update_frozen$_DFF_P_/SI    0.1 ps in wire to g_lane[5].u_lane.update_frozen$_DFF_P_/SI, wires 0.1 ps
        42.5  u_version_manager.u_copy.store_enable[10]$_SDFF_PP0_/QN u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI 0.2 ps in wire to u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI, wires 0.2 ps
        43.6  cmt_data[2]                                  u_version_manager.command_mask[2]$_SDFFE_PP0P_/D 34.7 ps in BUFx2_ASAP7_75t_L input378/Y, wires 7.1 ps
        43.9  cmt_data[1]                                  u_version_manager.command_mask[1]$_SDFFE_PP0P_/D 35.2 ps in BUFx2_ASAP7_75t_L input377/Y, wires 7.5 ps
        44.0  u_axi_regs.u_core.freeze_enable$_SDFFE_PP0P_/QN u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI 2.1 ps in wire to u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI, wires 2.1 ps
        44.2  g_lane[1].u_lane.dirty[91]$_SDFFE_PP0P_/QN   g_lane[1].u_lane.dirty[106]$_SDFFE_PP0P_/SI  0.7 ps in wire to g_lane[1].u_lane.dirty[106]$_SDFFE_PP0P_/SI, wires 0.7 ps
        44.4  cmt_data[10]                                 u_version_manager.command_lane[2]$_SDFFE_PP0P_/D 34.9 ps in BUFx2_ASAP7_75t_L input371/Y, wires 8.0 ps
        44.5  cmt_data[6]                                  u_version_manager.command_mask[6]$_SDFFE_PP0P_/D 33.8 ps in BUFx2_ASAP7_75t_L input382/Y, wires 8.7 ps
  --
  worst_paths: func TT setup, 22 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
       170.6  res_ready                                    u_result_merge.res_data[31]$_SDFFE_PP0P_/D   63.2 ps in OA211x2_ASAP7_75t_SL _78230_/Y, wires 77.3 ps
       177.2  res_ready                                    u_result_merge.res_data[30]$_SDFFE_PP0P_/D   59.1 ps in OA211x2_ASAP7_75t_SL _53785_/Y, wires 71.1 ps
       183.3  res_ready                                    u_result_merge.res_data[14]$_SDFFE_PP0P_/D   81.4 ps in OA211x2_ASAP7_75t_L _53913_/Y, wires 78.1 ps
       185.6  res_ready                                    u_result_merge.res_data[26]$_SDFFE_PP0P_/D   81.3 ps in OA211x2_ASAP7_75t_L _53818_/Y, wires 78.8 ps
       186.4  res_ready                                    u_result_merge.res_data[15]$_SDFFE_PP0P_/D   81.1 ps in OA211x2_ASAP7_75t_L _53904_/Y, wires 78.2 ps
       187.3  res_ready                                    u_result_merge.res_data[25]$_SDFFE_PP0P_/D   81.4 ps in OA211x2_ASAP7_75t_L _53825_/Y, wires 78.6 ps
       187.6  res_ready                                    u_result_merge.res_data[27]$_SDFFE_PP0P_/D   82.4 ps in OA211x2_ASAP7_75t_L _53809_/Y, wires 78.7 ps
       187.6  res_ready                                    u_result_merge.res_data[21]$_SDFFE_PP0P_/D   81.3 ps in OA211x2_ASAP7_75t_L _53857_/Y, wires 78.7 ps
       188.2  res_ready                                    u_result_merge.res_data[17]$_SDFFE_PP0P_/D   79.1 ps in OA211x2_ASAP7_75t_L _53887_/Y, wires 75.1 ps
       188.9  res_ready                                    u_result_merge.res_data[28]$_SDFFE_PP0P_/D   81.2 ps in OA211x2_ASAP7_75t_L _53801_/Y, wires 78.2 ps
  worst_paths: func TT hold, 20 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        24.9  g_lane[5].u_lane.data_frozen$_DFF_P_/QN      g_lane[5].u_lane.update_frozen$_DFF_P_/SI    0.1 ps in wire to g_lane[5].u_lane.update_frozen$_DFF_P_/SI, wires 0.1 ps
        26.3  u_version_manager.u_copy.store_enable[10]$_SDFF_PP0_/QN u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI 0.2 ps in wire to u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI, wires 0.2 ps
        27.0  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 22.2 ps in OA211x2_ASAP7_75t_SL _54136_/Y, wires 6.3 ps
        27.5  cmt_data[13]                                 u_version_manager.command_level[2]$_SDFFE_PP0P_/D 22.6 ps in OA211x2_ASAP7_75t_SL _78746_/Y, wires 6.4 ps
        27.5  u_axi_regs.u_core.freeze_enable$_SDFFE_PP0P_/QN u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI 2.1 ps in wire to u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI, wires 2.1 ps
        27.7  g_lane[7].u_lane.data_frozen$_DFF_P_/QN      g_lane[7].u_lane.update_frozen$_DFF_P_/SI    0.2 ps in wire to g_lane[7].u_lane.update_frozen$_DFF_P_/SI, wires 0.2 ps
        28.1  g_lane[2].u_lane.data_frozen$_DFF_P_/QN      g_lane[2].u_lane.update_frozen$_DFF_P_/SI    0.4 ps in wire to g_lane[2].u_lane.update_frozen$_DFF_P_/SI, wires 0.4 ps
        28.2  g_lane[2].u_lane.dirty[50]$_SDFFE_PP0P_/QN   g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI 0.4 ps in wire to g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI, wires 0.4 ps
        28.5  g_lane[6].u_lane.data_frozen$_DFF_P_/QN      g_lane[6].u_lane.update_frozen$_DFF_P_/SI    0.3 ps in wire to g_lane[6].u_lane.update_frozen$_DFF_P_/SI, wires 0.3 ps
        28.8  g_lane[2].u_lane.result_data[11]$_SDFFE_PP0P_/QN g_lane[2].u_lane.rate[10]$_SDFFE_PP0P_/SI    0.2 ps in wire to g_lane[2].u_lane.rate[10]$_SDFFE_PP0P_/SI, wires 0.2 ps
  --
  worst_paths: func FF setup, 22 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
       234.1  res_ready                                    u_result_merge.res_data[31]$_SDFFE_PP0P_/D   54.9 ps in OA211x2_ASAP7_75t_SL _78230_/Y, wires 75.7 ps
       236.1  res_ready                                    u_result_merge.res_data[26]$_SDFFE_PP0P_/D   71.6 ps in OA211x2_ASAP7_75t_L _53818_/Y, wires 81.8 ps
       236.1  res_ready                                    u_result_merge.res_data[14]$_SDFFE_PP0P_/D   71.4 ps in OA211x2_ASAP7_75t_L _53913_/Y, wires 81.1 ps
       237.3  res_ready                                    u_result_merge.res_data[25]$_SDFFE_PP0P_/D   71.6 ps in OA211x2_ASAP7_75t_L _53825_/Y, wires 81.6 ps
       237.5  res_ready                                    u_result_merge.res_data[27]$_SDFFE_PP0P_/D   72.4 ps in OA211x2_ASAP7_75t_L _53809_/Y, wires 81.7 ps
       237.6  res_ready                                    u_result_merge.res_data[21]$_SDFFE_PP0P_/D   71.5 ps in OA211x2_ASAP7_75t_L _53857_/Y, wires 81.6 ps
       238.2  res_ready                                    u_result_merge.res_data[15]$_SDFFE_PP0P_/D   71.3 ps in OA211x2_ASAP7_75t_L _53904_/Y, wires 81.2 ps
       238.7  res_ready                                    u_result_merge.res_data[28]$_SDFFE_PP0P_/D   71.4 ps in OA211x2_ASAP7_75t_L _53801_/Y, wires 81.2 ps
       239.8  res_ready                                    u_result_merge.res_data[30]$_SDFFE_PP0P_/D   51.2 ps in OA211x2_ASAP7_75t_SL _53785_/Y, wires 69.7 ps
       241.1  res_ready                                    u_result_merge.res_data[19]$_SDFFE_PP0P_/D   70.8 ps in OA211x2_ASAP7_75t_L _53873_/Y, wires 80.0 ps
  worst_paths: func FF hold, 20 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        14.9  u_version_manager.u_copy.lane_copy_write_data[23]$_SDFFE_PP0P_/QN g_lane[2].u_lane.u_regfile.u_macro/wdata_in[23] 26.0 ps in BUFx2_ASAP7_75t_L place7955/Y, wires 11.5 ps
        16.1  g_lane[5].u_lane.data_frozen$_DFF_P_/QN      g_lane[5].u_lane.update_frozen$_DFF_P_/SI    0.1 ps in wire to g_lane[5].u_lane.update_frozen$_DFF_P_/SI, wires 0.1 ps
        16.8  g_lane[2].u_lane.dirty[50]$_SDFFE_PP0P_/QN   g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI 0.4 ps in wire to g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI, wires 0.4 ps
        17.2  g_lane[5].u_lane.combine_data[10]$_SDFFE_PP0P_/QN g_lane[5].u_lane.u_regfile.u_macro/wdata_in[10] 33.5 ps in HB4xp67_ASAP7_75t_L hold9127/Y, wires 1.2 ps
        17.6  scan_in[2]                                   g_lane[2].u_lane.flush_data[2]$_SDFFE_PP0P_/SI 45.4 ps in HB4xp67_ASAP7_75t_L hold8772/Y, wires 5.8 ps
        17.6  u_version_manager.tag_valid[19]$_SDFFCE_PP0P_/QN u_version_manager.tag_root[14][1]$_SDFFCE_PN0P_/SI 1.1 ps in wire to u_version_manager.tag_root[14][1]$_SDFFCE_PN0P_/SI, wires 1.1 ps
        17.6  g_lane[5].u_lane.combine_data[3]$_SDFFE_PP0P_/QN g_lane[5].u_lane.u_regfile.u_macro/wdata_in[3] 34.1 ps in HB4xp67_ASAP7_75t_L hold9084/Y, wires 1.3 ps
        17.7  u_version_manager.u_copy.lane_copy_write_data[9]$_SDFFE_PP0P_/QN u_version_manager.u_copy.lane_copy_write_data[23]$_SDFFE_PP0P_/SI 2.2 ps in wire to u_version_manager.u_copy.lane_copy_write_data[23]$_SDFFE_PP0P_/SI, wires 2.2 ps
        17.7  g_lane[2].u_lane.rate[24]$_SDFFE_PP0P_/QN    g_lane[3].u_lane.rate[25]$_SDFFE_PP0P_/SI    0.6 ps in wire to g_lane[3].u_lane.rate[25]$_SDFFE_PP0P_/SI, wires 0.6 ps
        17.7  u_version_manager.u_copy.lane_copy_write_data[24]$_SDFFE_PP0P_/QN g_lane[2].u_lane.u_regfile.u_macro/wdata_in[24] 29.9 ps in BUFx2_ASAP7_75t_L place7954/Y, wires 18.0 ps
  --
  worst_paths: shift SS setup, 12 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
      5406.0  s_axi_wvalid                                 u_axi_regs.write_data[29]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 41.2 ps
      5407.5  s_axi_wvalid                                 u_axi_regs.write_data[30]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 40.2 ps
      5408.2  s_axi_wvalid                                 u_axi_regs.write_data[31]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 39.9 ps
      5409.5  s_axi_wvalid                                 u_axi_regs.write_data[11]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 38.8 ps
      5410.3  s_axi_wvalid                                 u_axi_regs.write_data[24]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 38.4 ps
      5411.8  s_axi_wvalid                                 u_axi_regs.write_data[10]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 37.7 ps
      5412.5  s_axi_wvalid                                 u_axi_regs.write_data[28]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 37.8 ps
      5413.2  s_axi_wvalid                                 u_axi_regs.write_data[13]$_SDFFE_PP0P_/D     94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 37.9 ps
      5414.0  s_axi_wvalid                                 u_axi_regs.state[5]$_DFF_P_/D                94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 50.9 ps
      5414.1  s_axi_wvalid                                 u_axi_regs.write_strobe[3]$_SDFFE_PP0P_/D    94.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 36.0 ps
  worst_paths: shift SS hold, 10 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        40.8  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 33.5 ps in BUFx2_ASAP7_75t_L input379/Y, wires 6.7 ps
        41.5  cmt_data[13]                                 u_version_manager.command_level[2]$_SDFFE_PP0P_/D 33.7 ps in BUFx2_ASAP7_75t_L input374/Y, wires 6.7 ps
        42.0  g_lane[5].u_lane.data_frozen$_DFF_P_/QN      g_lane[5].u_lane.update_frozen$_DFF_P_/SI    0.1 ps in wire to g_lane[5].u_lane.update_frozen$_DFF_P_/SI, wires 0.1 ps
        42.5  u_version_manager.u_copy.store_enable[10]$_SDFF_PP0_/QN u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI 0.2 ps in wire to u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI, wires 0.2 ps
        43.6  cmt_data[2]                                  u_version_manager.command_mask[2]$_SDFFE_PP0P_/D 34.7 ps in BUFx2_ASAP7_75t_L input378/Y, wires 7.1 ps
        43.9  cmt_data[1]                                  u_version_manager.command_mask[1]$_SDFFE_PP0P_/D 35.2 ps in BUFx2_ASAP7_75t_L input377/Y, wires 7.5 ps
        44.0  u_axi_regs.u_core.freeze_enable$_SDFFE_PP0P_/QN u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI 2.1 ps in wire to u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI, wires 2.1 ps
        44.2  g_lane[1].u_lane.dirty[91]$_SDFFE_PP0P_/QN   g_lane[1].u_lane.dirty[106]$_SDFFE_PP0P_/SI  0.7 ps in wire to g_lane[1].u_lane.dirty[106]$_SDFFE_PP0P_/SI, wires 0.7 ps
        44.4  cmt_data[10]                                 u_version_manager.command_lane[2]$_SDFFE_PP0P_/D 34.9 ps in BUFx2_ASAP7_75t_L input371/Y, wires 8.0 ps
        44.5  cmt_data[6]                                  u_version_manager.command_mask[6]$_SDFFE_PP0P_/D 33.8 ps in BUFx2_ASAP7_75t_L input382/Y, wires 8.7 ps
  --
  worst_paths: shift TT setup, 12 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
      5575.4  s_axi_arvalid                                u_axi_regs.s_axi_rdata[10]$_SDFFE_PP0P_/D    70.4 ps in wire to _48599_/A2, wires 82.1 ps
      5575.4  s_axi_wvalid                                 u_axi_regs.write_data[29]$_SDFFE_PP0P_/D     63.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 40.4 ps
      5575.6  s_axi_arvalid                                u_axi_regs.s_axi_rdata[13]$_SDFFE_PP0P_/D    69.9 ps in wire to _48588_/A2, wires 81.5 ps
      5575.6  s_axi_arvalid                                u_axi_regs.s_axi_rdata[26]$_SDFFE_PP0P_/D    70.3 ps in wire to _48537_/A2, wires 81.9 ps
      5575.6  s_axi_arvalid                                u_axi_regs.s_axi_rdata[31]$_SDFFE_PP0P_/D    70.2 ps in wire to _79139_/A2, wires 81.9 ps
      5576.8  s_axi_wvalid                                 u_axi_regs.write_data[30]$_SDFFE_PP0P_/D     63.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 39.4 ps
      5576.8  s_axi_arvalid                                u_axi_regs.s_axi_rdata[12]$_SDFFE_PP0P_/D    70.4 ps in wire to _48592_/A2, wires 82.1 ps
      5577.3  s_axi_wvalid                                 u_axi_regs.write_data[31]$_SDFFE_PP0P_/D     63.4 ps in HB4xp67_ASAP7_75t_L hold9909/Y, wires 39.1 ps
      5577.3  s_axi_arvalid                                u_axi_regs.s_axi_rdata[29]$_SDFFE_PP0P_/D    68.1 ps in wire to _48527_/A2, wires 79.8 ps
      5578.1  s_axi_arvalid                                u_axi_regs.s_axi_rdata[18]$_SDFFE_PP0P_/D    67.1 ps in HB4xp67_ASAP7_75t_L hold10009/Y, wires 77.9 ps
  worst_paths: shift TT hold, 10 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        24.9  g_lane[5].u_lane.data_frozen$_DFF_P_/QN      g_lane[5].u_lane.update_frozen$_DFF_P_/SI    0.1 ps in wire to g_lane[5].u_lane.update_frozen$_DFF_P_/SI, wires 0.1 ps
        26.1  cmt_data[3]                                  u_version_manager.command_mask[3]$_SDFFE_PP0P_/D 22.2 ps in OA211x2_ASAP7_75t_SL _54136_/Y, wires 6.3 ps
        26.3  u_version_manager.u_copy.store_enable[10]$_SDFF_PP0_/QN u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI 0.2 ps in wire to u_version_manager.tag_valid[3]$_SDFFCE_PN0P_/SI, wires 0.2 ps
        26.6  cmt_data[13]                                 u_version_manager.command_level[2]$_SDFFE_PP0P_/D 22.6 ps in OA211x2_ASAP7_75t_SL _78746_/Y, wires 6.4 ps
        27.4  s_axi_awvalid                                u_axi_regs.state[2]$_DFF_P_/D                32.7 ps in BUFx2_ASAP7_75t_L input410/Y, wires 11.9 ps
        27.5  u_axi_regs.u_core.freeze_enable$_SDFFE_PP0P_/QN u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI 2.1 ps in wire to u_axi_regs.u_core.command_count[27]$_SDFF_PP0_/SI, wires 2.1 ps
        27.7  g_lane[7].u_lane.data_frozen$_DFF_P_/QN      g_lane[7].u_lane.update_frozen$_DFF_P_/SI    0.2 ps in wire to g_lane[7].u_lane.update_frozen$_DFF_P_/SI, wires 0.2 ps
        28.1  cmt_data[2]                                  u_version_manager.command_mask[2]$_SDFFE_PP0P_/D 23.0 ps in BUFx2_ASAP7_75t_L input378/Y, wires 6.7 ps
        28.1  g_lane[2].u_lane.data_frozen$_DFF_P_/QN      g_lane[2].u_lane.update_frozen$_DFF_P_/SI    0.4 ps in wire to g_lane[2].u_lane.update_frozen$_DFF_P_/SI, wires 0.4 ps
        28.2  g_lane[2].u_lane.dirty[50]$_SDFFE_PP0P_/QN   g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI 0.4 ps in wire to g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI, wires 0.4 ps
  --
  worst_paths: shift FF setup, 12 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
      5648.7  s_axi_arvalid                                u_axi_regs.s_axi_rdata[13]$_SDFFE_PP0P_/D    73.7 ps in wire to _48588_/A2, wires 84.4 ps
      5649.2  s_axi_arvalid                                u_axi_regs.s_axi_rdata[10]$_SDFFE_PP0P_/D    74.2 ps in wire to _48599_/A2, wires 85.0 ps
      5649.4  s_axi_arvalid                                u_axi_regs.s_axi_rdata[26]$_SDFFE_PP0P_/D    74.1 ps in wire to _48537_/A2, wires 84.8 ps
      5649.4  s_axi_arvalid                                u_axi_regs.s_axi_rdata[31]$_SDFFE_PP0P_/D    74.0 ps in wire to _79139_/A2, wires 84.8 ps
      5650.1  s_axi_arvalid                                u_axi_regs.s_axi_rdata[12]$_SDFFE_PP0P_/D    74.2 ps in wire to _48592_/A2, wires 85.0 ps
      5651.4  s_axi_arvalid                                u_axi_regs.s_axi_rdata[29]$_SDFFE_PP0P_/D    71.8 ps in wire to _48527_/A2, wires 82.5 ps
      5651.4  s_axi_arvalid                                u_axi_regs.s_axi_rdata[24]$_SDFFE_PP0P_/D    73.9 ps in wire to _48544_/A2, wires 84.7 ps
      5651.7  s_axi_arvalid                                u_axi_regs.s_axi_rdata[11]$_SDFFE_PP0P_/D    73.7 ps in wire to _48596_/A2, wires 84.4 ps
      5652.6  s_axi_arvalid                                u_axi_regs.s_axi_rdata[18]$_SDFFE_PP0P_/D    69.7 ps in wire to _48567_/A2, wires 80.5 ps
      5652.8  s_axi_arvalid                                u_axi_regs.s_axi_rdata[19]$_SDFFE_PP0P_/D    70.8 ps in wire to _48564_/A2, wires 81.5 ps
  worst_paths: shift FF hold, 10 paths
    slack ps  startpoint                                   endpoint                                     largest step, wires in total
        16.1  g_lane[5].u_lane.data_frozen$_DFF_P_/QN      g_lane[5].u_lane.update_frozen$_DFF_P_/SI    0.1 ps in wire to g_lane[5].u_lane.update_frozen$_DFF_P_/SI, wires 0.1 ps
        16.8  g_lane[2].u_lane.dirty[50]$_SDFFE_PP0P_/QN   g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI 0.4 ps in wire to g_lane[5].u_lane.result_data[31]$_SDFFE_PP0P_/SI, wires 0.4 ps
        17.2  s_axi_awvalid                                u_axi_regs.state[2]$_DFF_P_/D                23.7 ps in BUFx2_ASAP7_75t_L input410/Y, wires 11.9 ps
        17.6  u_version_manager.tag_valid[19]$_SDFFCE_PP0P_/QN u_version_manager.tag_root[14][1]$_SDFFCE_PN0P_/SI 1.1 ps in wire to u_version_manager.tag_root[14][1]$_SDFFCE_PN0P_/SI, wires 1.1 ps
        17.7  u_version_manager.u_copy.lane_copy_write_data[9]$_SDFFE_PP0P_/QN u_version_manager.u_copy.lane_copy_write_data[23]$_SDFFE_PP0P_/SI 2.2 ps in wire to u_version_manager.u_copy.lane_copy_write_data[23]$_SDFFE_PP0P_/SI, wires 2.2 ps
        17.7  g_lane[2].u_lane.rate[24]$_SDFFE_PP0P_/QN    g_lane[3].u_lane.rate[25]$_SDFFE_PP0P_/SI    0.6 ps in wire to g_lane[3].u_lane.rate[25]$_SDFFE_PP0P_/SI, wires 0.6 ps
        17.8  scan_in[2]                                   g_lane[2].u_lane.flush_data[2]$_SDFFE_PP0P_/SI 45.4 ps in HB4xp67_ASAP7_75t_L hold8772/Y, wires 5.8 ps
        17.8  g_lane[0].u_lane.result_data[3]$_SDFFE_PP0P_/QN g_lane[1].u_lane.result_data[25]$_SDFFE_PP0P_/SI 0.8 ps in wire to g_lane[1].u_lane.result_data[25]$_SDFFE_PP0P_/SI, wires 0.8 ps
        17.9  g_lane[7].u_lane.data_frozen$_DFF_P_/QN      g_lane[7].u_lane.update_frozen$_DFF_P_/SI    0.2 ps in wire to g_lane[7].u_lane.update_frozen$_DFF_P_/SI, wires 0.2 ps
        18.0  g_lane[1].u_lane.update_context[6]$_SDFF_PP0_/QN g_lane[4].u_lane.data_candidate[1]$_SDFF_PP0_/SI 0.3 ps in wire to g_lane[4].u_lane.data_candidate[1]$_SDFF_PP0_/SI, wires 0.3 ps
