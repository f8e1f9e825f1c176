grt-n8-r4: scan output buffers and the slew margin, through global route
=======================================================================

Placement, clock trees and global route with commit ``1d483da``: each
``scan_out`` port gets a buffer at stitching, and repair after global route
aims 15% below the slew limit. Synthesis and the floorplan of ``route-n8-r3``
were kept. The database is saved for the next detailed route.

::

  scan: chain 7 on axi_clk, 131 flops
  scan_out[7] <- scan_out_buffer_7 BUFx2_ASAP7_75t_L <- u_axi_regs.write_data[2]$_SDFFE_PP0P_
  [INFO RSZ-0034] Found 8 slew violations.
  [INFO RSZ-0038] Inserted 16 buffers in 8 nets.
  Total          2888514        603190           20.88%             0 /  0 /  0
  clock_skew: axi_clk against core_clk -5.2 ps at SS, limit 30 ps

All eight ``scan_out`` ports are buffered, the placement and floorplan checks
pass, and ``signoff run --early`` passes on the placed design. With the
margin, repair after global route found 8 nets over the tightened limit and
left none.

========================= ============== ==============
Figure                    route-n8-r3    grt-n8-r4
========================= ============== ==============
instances at global route 52,599         52,727
setup WNS (flow), SS      not read       +0.3 ps
hold WNS (flow), FF       not read       +20.0 ps
utilization               55.8%          55.8%
overflow                  0              0
crossing skew, SS         +14.8 ps       -5.2 ps
========================= ============== ==============

The flow's setup figure includes paths from the free ``scan_en``, which
sign-off does not time in functional mode. Not run: detailed routing and
sign-off on this database.
