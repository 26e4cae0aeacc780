Top placement
=============

``make place-top`` writes the partition's abstract from the placed partition
(LEF, and Liberty at SS, TT and FF, each corner in a session of its own, from
an SDC without ``set_driving_cell``), synthesizes the top with the partitions
as blocks and runs the project's stages. The abstract rests on a placed,
unrouted partition with ideal clocks, so every top figure here is an estimate.

Run 1 used an earlier partition placement (221.3 x 160.4 um). Run 2, on
commit 3b51a13, used placement run 5:

.. code-block:: text

   partition 213.246 x 160.380 um, die 900.288 x 375.840 um
   u_collector/result_ready[4]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  882.3  871.7   10.6 (MET)
   u_through_bus/u_read_east/skid_data[26]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  945.7  904.7   41.0 (MET)
   u_register_file/read_phase$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 2391.4 1298.2 1093.3 (MET)

==========  ========  ========  =========
Clock       Run 1     Run 2     Goal
==========  ========  ========  =========
core_clk    +12.0 ps  +10.6 ps  >= -47 ps
xb_clk      +41.9 ps  +41.0 ps
fab_clk     +1083 ps  +1093 ps
==========  ========  ========  =========

Plain channels are 9.4 to 9.5 um (``scripts/check_channels.tcl``), the center
channel 40 um. The three through-bus stage groups are fenced at the west end,
the middle and the east end of the center channel.

In run 1 the placer's rebuffering stopped with RSZ-2008 on a port buffer at
the wide die, so ``buffer_ports`` now runs after global placement. Open: the
partition abstract's ``scan_en`` pin carries 15.2 pF and gives eight slew and
capacitance misses on its drivers at the top; 60 PDN-0110 warnings where an
M7 strap only grazes the end of a partition's M6 pin; the top's SLVT share is
35.2% after synthesis (23.8% after placement); the top's own scan chains are
not stitched. ``signoff run signoff/kwle.toml --early build/top/place.odb``
gives SIGNOFF PARTIAL (excerpt in ``excerpts/top_early.txt``).
