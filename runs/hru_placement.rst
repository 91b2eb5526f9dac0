Top placement
=============

Runs T1 and T2 take ``hru`` from RTL through synthesis with the partitions
as black boxes, floorplan, power grid, scan swap, placement and scan
stitching (``make hru-place``), at 4 threads, with timing views of the
placed partition of run L2.

Floorplan
---------

The die is 423.36 x 390.42 um: the 60.48 um spine at the center, four
partitions on each side in rows of pitch 95.04 um, the west column placed
MY with its east edges on the 8.64 um grid, and 8.64 um margins. The height
is four rows plus the margins, rounded to whole rows of 0.27 um. The
sensor keep-out lies at 193.68 to 229.68 um by 134.17 to 178.17 um, its
center 40% up from the south edge, with a hard placement blockage and
routing blockages on M1 to M7. The core is inset by 0.54 um so that no
power strap reaches the die edge and becomes a supply pin. The supplies are
fed only at the bump points that the sign-off configuration gives.

Runs
----

T1 failed its timing at placement. ``presetn`` gates ``apb_pready`` and
``apb_pslverr`` directly, and the general bound on asynchronous inputs
(1,111 ps) less the 4 ns output delay left a required time of -2,889 ps::

  presetn -> apb_pready   slack -2955 ps

That path is one ``pclk`` period long by design, so T2 bounds it at 10 ns
with its own ``set_max_delay`` and a written reason in the SDC.

======================  ==========  ============
Figure                  T1          T2
======================  ==========  ============
WNS                     -2,955 ps   +1.1 ps
TNS                     -5,910 ps   0
Hold, ideal clock       +40.3 ps    +32.8 ps
Global route overflow   not run     0 (6.5%)
Spine cells placed      30,439      28,956
SLVT share              0.0%        0.0%
======================  ==========  ============

In T2 the worst path runs from the core reset synchronizer through the
port enable to ``trk_valid``. Before repair, the worst paths ran from
``trk_ready`` (555 ps budget) through about 490 ps of merge logic to the
lane buffers' write pointers. The spine has seven chains of 1,045 to 1,047
flops on ``clk`` and one of 73 on ``pclk``. The early sign-off run passes
with nothing failed, and the top floorplan check passes (it was seen to
fail with nine problems on a damaged copy made outside the repository).

Open
----

The partition views come from the placed partition with an ideal clock, so
the top's timing across the partition edge is an estimate until the routed
partition's views exist. The static drop at the top was estimated only with
the flow's own analysis (0.90% on each rail with pads at the bump points and
27 mW a partition), which is not the sign-off figure.

The placed top of runs U5 and U6 (U6 reused U5's placement), drawn by
``make pictures``.

.. image:: images/hru_placed.png
