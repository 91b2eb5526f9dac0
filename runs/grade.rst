1 GHz grade
===========

The grade is built in its patched copy of the project (``make
grade-source``). Runs A1 to A4 were made in clones of the repository at
the commits named, each with its own build folder. A run that reused an
earlier run's partition copied that build and rebuilt only what its
changed files reach.

Run A0: the release at 1.000 ns
-------------------------------

``make grade-plan`` times the routed databases of release run U3 at
1,000 ps with the release's own budgets. Nothing else changed, so every
path lost 111 ps. The partition with the hit cap starts at -91.0 ps and
the top at -63.2 ps::

    worst ps  paths  class (partition with the hit cap)
       -91.0     27  port cfg_rst_n to u_cfg
       -45.8      8  u_link to u_table
       -32.3     31  port link_data to u_link
    worst ps  paths  class (top with the hit cap)
       -63.2    286  port trk_ready to u_merge
       -56.8    322  port hit_valid to g_link[*].u_link/entry[*]$_DFFE_PP_
       -34.2      7  u_reset to port hit_ready
       -33.0     80  port road_valid to u_road
       -11.5      1  port road_data to u_road

No path between spine registers and no boundary path fails at the top, and
flat timing of the unit gives boundary setup +84.5 ps. The specification
(1 GHz grade) derives the new partition budgets and the port changes from
these classes. The same databases with each partition drawing 39.3 mW give
a static drop of 1.52% on VSS with the release's bumps, 1.12% with bumps
on a 34.56 um pitch and 0.92% with a feed on every M9 strap, so the grade
takes the 34.56 um pitch.

Runs A1 and A1b: the partition
------------------------------

Run A1 (the partition's files of commit b36d0b6, budgets of 580 ps in and
560 ps out) built the
partition from RTL to GDS at 1,000 ps in 32 minutes. Its sign-off failed
only ``electrical`` and ``record``::

    fail slew/func/SS: 53 pins over; worst u_table/word_index[0]$_DFF_P_/SE 0.3896 ns (at most 0.32)

The pins are the scan enable's, driven by a buffer that placement added.
Global route showed no slew violation, and extraction read the net's slew
31% higher. Run A1b (commit 50f0347) repaired slew at global route with a
35% margin and routed again from A1's tree. It has no slew violation, and
its sign-off ends in SIGNOFF PASS with the figures recorded in
``runs/signoff.csv``.

=========================  ==========  ==========
Figure                     A1          A1b
=========================  ==========  ==========
Setup at SS (sign-off)     +28.9 ps    +26.9 ps
Hold at FF (sign-off)      +5.5 ps     +5.8 ps
Pins over the slew limit   53          0
Power on the workload      39.178 mW   39.182 mW
Static drop                passes      passes
Utilization                43%         43%
Sign-off                   FAIL        PASS
=========================  ==========  ==========

Hold buffers in A1, by ``scripts/hold_buffers.tcl``: 1,152 in all, 749 on
port paths, 137 on scan hops within a clock leaf, 169 on scan hops between
leaves and 97 functional.

Runs A2 and A3: the top at global route
---------------------------------------

Run A2 built the top on A1's views with a first RTL change, in which a
skid register held the stalled beat. That change is not cycle for cycle
equal to 1.0 under stalls (the lockstep check failed 11 of 14 runs), and
its skid select drove 253 multiplexers through four buffers, so the track
port's outputs came out at +15.4 ps at global route. Hold buffers on
``hit_valid[0]`` (four of them, about 120 ps) took that input to +13.8 ps.
A2 was stopped in detailed routing.

Run A3 (commit 6a4f6e8, with the output hold tightening of e836778) built
the top on A1's views with the final form of the change,
in which every register that depends on a take is kept for both outcomes.
Its gate at global route stopped it::

    Paths from the ports: worst setup slack 36.1 ps (floor 35.0 ps)
    Paths from the ports: worst hold slack 21.7 ps (floor 24.0 ps)
    Paths to the ports: worst setup slack -5.1 ps (floor 35.0 ps)
    Paths into the partitions: worst setup slack 51.0 ps (floor 35.0 ps)
    Paths out of the partitions: worst setup slack 262.1 ps (floor 35.0 ps)

The worst output was lane 4's: its registers sat beside partition 4, about
215 um north of the south pins, and the path took 246 ps of wire after the
multiplexer. ``trk_ready`` crosses the same distance inward to the lane's
register, which is why the clock balance stage had delayed that register's
clock, and the output lost those picoseconds again. Run A4 gives the
track port its own select registers and holds every merge register in the
fan-in of a ``trk_`` output in rows beside the south pins, so that each
lane crosses the spine once, inside a register-to-register path.
