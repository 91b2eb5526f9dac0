Flat timing of the assembled unit
=================================

Run X1 times the whole unit in OpenSTA (``make flat-timing``): the top's
netlist of run T4 with its extracted SPEF, and the partition's netlist of
run R2 in all eight instances, each with the partition's SPEF read under
its instance path. Each of the four mode and corner pairs (``func`` and
``shift``, SS and FF) is a session of its own, preceded by a session that
times the partition alone with its own constraints, so that every boundary
register can be compared with the partition's view of it. A unit session
took 163 to 187 s at 2 threads.

The top's SPEF is read before the partitions', so that each boundary net
joins the top's wire to the partition's. Every driver with a load is
annotated (2,647 drivers without a load have no net in the SPEF). The
SRAMs' 10% derate takes effect flat, as the check measures on one bank's
arcs.

Results
-------

==========  ===============  ===============  ===============  ===============
Mode and    Boundary setup   Boundary hold    Whole unit       Whole unit
corner      WNS (ps)         WNS (ps)         setup WNS (ps)   hold WNS (ps)
==========  ===============  ===============  ===============  ===============
func SS     +162.0           +17.8            -21.4            -7.2
func FF     +342.6           +5.6             +170.3           -14.4
shift SS    +6,386.3         +17.8            +6,365.3         -7.7
shift FF    +6,565.8         +5.6             +6,565.8         -14.4
==========  ===============  ===============  ===============  ===============

Every one of the 1,176 boundary endpoints meets setup and hold in both
orientations at both corners. The least boundary slack is +5.6 ps (hold,
``u_layer0`` output, FF) and +162.0 ps (setup, ``u_layer4`` input, SS).

The partition's budget gives the spine 650 ps of each period. Against the
partition's own view, flat timing takes up to 61.9 ps more than that budget
on inputs at SS (``u_layer4``, east column) and leaves up to 106.8 ps less
hold slack on outputs than the partition alone sees (``u_layer5``). The
partition's side of each boundary path has enough slack to absorb both, so
the boundary closes, but the split between the levels holds only with the
partition's present slack and is not a guarantee for later builds.

What fails
----------

The run exits with a failure, for three reasons:

* The whole unit's hold at FF (-14.4 ps) is the spine's own miss, which the
  top's sign-off also reports (-14.3 ps on 48 endpoints).
* The whole unit's setup at SS (-21.4 ps) is on the top's port paths. Their
  budgets count from the mean clock arrival, which flat timing takes over
  every register, partitions and SRAMs included, whereas the top's sign-off
  takes the spine's registers alone.
* In ``shift`` mode 856 endpoints are unconstrained. The script frees the
  clock gates' test enable, because OpenSTA passes no edge through an ICG
  whose test enable is held at 1, and that cleared every unconstrained
  endpoint of the partition alone, but not those of the unit. The cause was
  not traced, so ``shift`` results cover only the constrained endpoints.

The check was seen to fail on bad inputs: a wrong partition SPEF path
stops it with a missing-input failure, and a partition netlist with one
register removed fails it on the SPEF's unknown instance and on a new
unconstrained endpoint.
