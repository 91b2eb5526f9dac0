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

Run X2: sign-off's reference and the sides of the boundary
----------------------------------------------------------

Run X2 times the unit of runs T4 and R2 flat again (``make flat-timing``),
now with the port budgets that sign-off uses, with every endpoint of
``shift`` constrained, and with each boundary path split into the spine's
side and the partition's side. The top's files are T4's, and the
partition's netlist and SPEF are R2's as handed off, because
``build/hru_layer`` has been rebuilt since R2. Both were given to the make
target through ``FLAT_TOP_DIR`` and ``FLAT_LAYER_DIR``. A unit session took
106 to 131 s and a partition session 13 to 19 s, at 2 threads.

Port budgets
^^^^^^^^^^^^

Sign-off counts a port budget from the register nearest the mean clock
arrival, taking each register midway between its early and late latency,
and it sees the partitions and the SRAMs as macros, which are no sinks.
Run X1 let the SDC take the mean over all 30,833 registers of the unit. X2
reads the SDC with the clocks still ideal, takes the mean over the 7,321
standard cell registers of the spine on ``clk`` (73 on ``pclk``), and sets
every budget again from the register nearest it. ``rst_n`` and
``presetn`` keep their plain clock, as in the SDC. The partition alone now
leaves its six SRAMs out of the mean in the same way.

=============  ====================================  ============  ==========
Level          Reference register (X2)               Latency (ps)  Registers
=============  ====================================  ============  ==========
Top, SS        ``u_reset/cfg_stage2``                550.0         7,321
Top, FF        ``u_apb/cfg_write_data[58]``          333.3         7,321
Partition, SS  ``g_walker[5].u_walker/hops[0]``      284.5         2,933
Partition, FF  ``u_resp/resp_hit[17]``               168.4         2,933
=============  ====================================  ============  ==========

These are the registers that sign-off of T4 and R2 names, and ``pclk``
counts from ``u_apb/apb_prdata[4]`` (SS) and
``u_apb/u_acknowledge_sync/data_out`` (FF) as there. Flat timing
now gives the top's two known misses with sign-off's figures, -3.4 ps of
setup from the core reset synchronizer to ``road_ready`` at SS and -14.4 ps
of hold at ``u_road/close_mask[13]`` at FF, and the partition alone gives
R2's +76.3 ps setup and +31.6 ps hold.

Shift mode
^^^^^^^^^^

The 856 unconstrained endpoints of X1 were the SE pins of all 856 clock
gates, 192 in the spine and 83 in each partition::

  Warning: There is 1 input port missing set_input_delay.
    test_mode
  Warning: There are 856 unconstrained endpoints.
    u_layer0/g_walker[0].u_walker/u_output/g_entry[0].u_gate/u_icg/SE

OpenSTA disables the ICG's unconditional CLK to GCLK arc set, the only one
with a rising edge, once SE is held at 1, so the script takes the case
analysis off ``test_mode`` in ``shift`` to let the clock through. The SDC
gives ``test_mode`` no budget, because it holds the pin by case analysis,
which left every SE pin without a launch. ``test_mode`` now takes the
tester's 3 ns budget of ``scan_in[0]``, as the partition's own
``scan_mode`` does, and ``shift`` has no unconstrained endpoint at either
corner. The check also fails now on an input or output without a delay,
which X1 only printed.

Results
^^^^^^^

==========  ================  ================  ================  ==============  =============
Mode and    Whole setup       Whole hold        Boundary setup    Boundary hold   Unconstrained
corner      X1 / X2 (ps)      X1 / X2 (ps)      X1 / X2 (ps)      X1 / X2 (ps)    X1 / X2
==========  ================  ================  ================  ==============  =============
func SS     -21.4 / -3.4      -7.2 / +12.1      +162.0 / +144.0   +17.8 / +17.8   0 / 0
func FF     +170.3 / +169.3   -14.4 / -14.4     +342.6 / +341.6   +5.6 / +5.6     0 / 0
shift SS    +6,365 / +6,032   -7.7 / +12.1      +6,386 / +6,032   +17.8 / +17.8   856 / 0
shift FF    +6,566 / +6,434   -14.4 / -14.4     +6,566 / +6,434   +5.6 / +5.6     856 / 0
==========  ================  ================  ================  ==============  =============

In ``shift`` the boundary has 1,840 endpoints instead of 1,176, because the
664 clock gates inside the partitions are now timed from ``test_mode``.

Sides of the boundary paths
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The partition's SDC sets every port with ``-reference_pin``, so OpenSTA
counts an input from the reference register's late latency plus 650 ps,
adds the driving BUFx4 and the wire, and counts an output back from the
same latency. The check times both views at the same pins, the output of
the buffer behind each input and the input of the buffer that drives each
output, from the same reference register (its copy in each instance for
the unit). The spine side is 650 ps plus the flat time less the
partition's own time at that pin. A slow edge or a long wire at the pin
therefore counts on the spine side, as the partition's view assumes a
BUFx4 and 10 fF there. The partition side is the slack the partition would
keep if the spine took exactly 650 ps, so the two add up to the flat
slack.

Worst spine side of each instance, setup, in ps (budget 650):

==========  ========  ===========  ===========  ===========  ===========
Instance    Orient    Inputs, SS   Outputs, SS  Inputs, FF   Outputs, FF
==========  ========  ===========  ===========  ===========  ===========
u_layer0    MY        688.6        569.4        564.6        516.0
u_layer1    MY        591.6        510.3        523.1        471.7
u_layer2    MY        447.8        469.3        386.5        447.8
u_layer3    MY        614.0        351.2        431.0        349.1
u_layer4    R0        697.4        598.5        610.8        532.7
u_layer5    R0        651.3        543.6        571.0        489.3
u_layer6    R0        455.9        492.0        400.0        452.5
u_layer7    R0        527.4        367.6        378.8        359.8
==========  ========  ===========  ===========  ===========  ===========

The partition side keeps at least +113.9 ps of setup on inputs and
+233.0 ps on outputs at SS. Four inputs exceed 650 ps at SS and none at FF:

===========================  ==========  =====================  ==============
Port                         Spine (ps)  Launched by            Wire to pin
===========================  ==========  =====================  ==============
``u_layer4/scan_in[0]``      697.4       port ``scan_in[16]``   362 um
``u_layer0/scan_in[0]``      688.6       port ``scan_in[0]``    328 um
``u_layer0/scan_in[1]``      686.5       port ``scan_in[1]``    327 um
``u_layer5/scan_in[0]``      651.3       port ``scan_in[20]``   265 um
===========================  ==========  =====================  ==============

What to fix in the top's placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every group above 600 ps at SS runs a full row or more along the spine.
Where a path has one load, its routed length is within 2% of the Manhattan
distance, so nothing detours, and the lengths given for the shared groups
are those of their trees. The sensor keep-out leaves a 12.2 um channel on
either side of it in the spine, and every group below passes it through one
of them.

* Scan inputs (``scan_in`` of ``u_layer0``, ``u_layer4``, ``u_layer5``,
  and up to 615.8 ps on the other bits). Launched by the top's
  ``scan_in`` pins, which sit on the south edge at x = 193 to 196 um,
  against partition pins at y = 220 to 315 um. The spine takes the pin's
  333 ps budget plus 318 to 364 ps of buffers and wire. The last spine
  driver is a single BUFx2 driving 222 um (``u_layer0``) or a BUFx16f
  driving 225 to 274 um (``u_layer4``, ``u_layer5``), and that net and the
  partition's first buffer take 220.6 ps together at ``u_layer0``. The
  scan outputs have the same shape (598.5 ps, ``u_layer4`` to
  ``scan_out[17]``, 356 um).
* Reset to the partitions (``rst_n`` up to 632.6 ps at ``u_layer5``,
  ``cfg_rst_n`` up to 488.8 ps at ``u_layer0``). Launched by one register
  each for all eight partitions, ``u_reset/layer_rst_n[0]`` at (219.8,
  108.4) um just south of the keep-out and ``u_reset/cfg_rst_n`` at
  (229.9, 53.1) um. Their buffer trees reach ``u_layer5`` through five
  buffers on nets of 548 um in all (156 um Manhattan) and ``u_layer0``
  through six on 492 um (332 um Manhattan).
* Link data of layer 3 (``u_layer3/link_data`` up to 614.0 ps). Launched by
  ``g_link[3]`` registers at y = 365 to 370 um, in the north row, against
  ``u_layer3`` pins at y = 82 to 90 um, 290 um away with a BUFx2 driving
  the last 220 um. ``g_link[2]`` and ``g_link[6]`` are placed the same
  way, 175 to 185 um from their pins (up to 392.1 ps).
* Requests to the south rows (``req_superstrip`` of ``u_layer3`` 587.5 ps
  and ``u_layer7`` 527.4 ps). Launched by ``u_road/req_superstrip``
  registers at y = 357 to 360 um, 290 um from their pins, with a BUFx2
  driving the last 216 to 223 um. ``req_valid``, ``req_slot``,
  ``req_event``, ``evt_release`` and ``evt_release_buffer`` each come from
  one ``u_road`` register shared by all eight partitions, placed at
  x = 192 to 219 um and y = 172 to 181 um, against the north-west corner
  of the keep-out (up to 530.8 ps at ``u_layer4/req_valid``).

The other groups (configuration writes, ``resp_ready`` and every output but
the scan outputs) stay under 320 ps.

What fails
^^^^^^^^^^

Every session of the unit fails, on these counts:

* Whole unit, the two misses that sign-off of T4 also reports (-3.4 ps of
  setup at SS, -14.4 ps of hold at FF).
* Spine side, setup: the four scan inputs above at SS. In ``shift`` every
  passthrough port exceeds the partition's 3 ns (32 ``scan_in``, 8
  ``scan_mode`` and 32 ``scan_out``, up to 3,471 ps), because the top's own
  budget on these pins is the tester's 3 ns as well, so the crossing has no
  share. This needs a budget decision, not placement.
* Spine side, hold: the spine's capture of partition outputs comes later
  than the partition's -min 0 budget allows on 431 ports at SS (384 at FF),
  by up to 104.8 ps at SS (``u_layer5/cfg_read_data[11]``). Most are
  ``resp_hit``, ``resp_slot`` and ``cfg_read_data`` into ``u_merge`` and
  ``u_apb/partition_data``, whose clock arrives later than the partition's
  reference (621.0 ps against 480.5 ps early latency at SS for
  ``u_apb/partition_data[12]``). Hold on the boundary is met flat
  (+17.8 ps at SS, +5.6 ps at FF) only because each partition keeps more
  hold margin than its budget needs.
* Partition side, hold, at FF: ``scan_in[3]`` of every instance, by 2.9 to
  8.1 ps. Its paths start at a top pin, which shares no clock path with the
  partition's registers, so the derate on the top's clock tree up to the
  partition is not removed and lands on the partition's side. The flat hold
  of these paths is met.

The check was seen to fail on bad inputs: a missing partition SPEF stops
it with a missing-input failure, a partition SDC with a 400 ps input budget
fails 111 inputs on the spine side, and a top ``shift`` SDC without budgets
on ``hit_valid`` fails on 8 inputs without a delay. The placed-database dry
run (``make flat-dry-run``) was run at ``func`` SS only, to see it end.
The TT corner is not timed flat.

Run X3: the closed build
------------------------

Run X3 times runs R3 and T5 with the same script (``make flat-timing``, 8
sessions at 2 threads). The whole unit meets setup and hold in both modes at
both corners, and no endpoint is unconstrained:

==========  ================  ================  ================  ==============
Mode and    Whole setup       Whole hold        Boundary setup    Boundary hold
corner      X2 / X3 (ps)      X2 / X3 (ps)      X2 / X3 (ps)      X2 / X3 (ps)
==========  ================  ================  ================  ==============
func SS     -3.4 / +10.4      +12.1 / +20.2     +144.0 / +51.2    +17.8 / +20.2
func FF     +169.3 / +173.1   -14.4 / +6.9      +341.6 / +272.8   +5.6 / +7.1
shift SS    +6,032 / +6,113   +12.1 / +20.2     +6,032 / +6,113   +17.8 / +20.2
shift FF    +6,434 / +6,432   -14.4 / +6.9      +6,434 / +6,432   +5.6 / +7.1
==========  ================  ================  ================  ==============

The boundary registers held beside the partitions took every group of X2
but two under 500 ps on the spine side. The worst spine sides at SS, in ps,
against the 650 ps share:

==========  ========  ===========  ===========
Instance    Orient    Inputs       Outputs
==========  ========  ===========  ===========
u_layer0    MY        820.0        634.4
u_layer1    MY        640.0        548.4
u_layer2    MY        510.0        499.8
u_layer3    MY        405.2        353.4
u_layer4    R0        813.6        639.0
u_layer5    R0        648.0        551.9
u_layer6    R0        457.2        492.1
u_layer7    R0        441.5        363.3
==========  ========  ===========  ===========

Every input over 650 ps is a scan passthrough from the top's south pins
(``scan_in`` of ``u_layer0`` and ``u_layer4``, up to 820.0 ps), except
``cfg_rst_n`` of ``u_layer0`` at 692.7 ps: the copy rule leaves the
original register with the first partition that it feeds, and that
register also drives the spine's configuration reset tree, so its path to
the pin runs through that tree. Apart from these nine, the worst input is
``rst_n`` of ``u_layer0`` at 494.2 ps and the worst non-scan output 270.9 ps.

Each unit session fails, on these counts:

* Spine side, setup: the nine inputs above at SS (two at FF), and in
  ``shift`` every scan passthrough, as in X2. The top's own budget on its
  scan pins (333 ps in ``func``, the tester's 3 ns in ``shift``) leaves the
  crossing no share of the partition's 650 ps or 3 ns.
* Spine side, hold: the spine captures partition outputs up to 92.1 ps
  later than the partition's ``-min 0`` output budget allows (428 ports at
  SS, 400 at FF). The partition keeps at least 97.9 ps of hold margin on
  its outputs, so the boundary meets hold flat (+7.1 ps at FF).
* Partition side, hold: ``scan_in[3]`` of every copy by up to 12.3 ps at SS
  (16 ports at FF), for the derate on the top's clock tree that X2
  describes.

These need a revision of the scan and output hold budgets at both levels,
and each level rebuilt under them. The revision and the partition's
rebuild are runs R4 and R5 (see Boundary budgets, second attempt), and the
top's rebuild is run T6 (see Run X4 below).

Run X4: the revised budgets
---------------------------

Run X4 times runs R5 and T6 with the same script (``make flat-timing``, 8
sessions at 2 threads). No endpoint is unconstrained. The four partition
sessions pass, and three of the four unit sessions fail::

    func_SS   FAIL: whole unit setup WNS -35.3 ps
    func_FF   FAIL: 18 in ports over their share on the partition side, hold
    shift_SS  PASS
    shift_FF  FAIL: 18 in ports over their share on the partition side, hold
    flat timing: 3 of 8 sessions failed, summary in build/flat/summary.rpt

==========  ================  ================  ================  ==============
Mode and    Whole setup       Whole hold        Boundary setup    Boundary hold
corner      X3 / X4 (ps)      X3 / X4 (ps)      X3 / X4 (ps)      X3 / X4 (ps)
==========  ================  ================  ================  ==============
func SS     +10.4 / -35.3     +20.2 / +23.8     +51.2 / +245.4    +20.2 / +123.1
func FF     +173.1 / +149.0   +6.9 / +4.7       +272.8 / +463.0   +7.1 / +40.2
shift SS    +6,113 / +6,058   +20.2 / +23.8     +6,113 / +6,058   +20.2 / +123.1
shift FF    +6,432 / +6,399   +6.9 / +4.7       +6,432 / +6,399   +7.1 / +40.2
==========  ================  ================  ================  ==============

The revision did what it was for. Every spine side now lies within its
share: at SS the inputs take at most 541.0 ps (``u_layer5``) and the
outputs 433.1 ps of 650 ps, the scan passthroughs included, and on the
hold side the spine captures partition outputs no later than the -110 ps
budget allows. The boundary paths gained 194 ps of setup and 103 ps of
hold at SS.

The whole-unit setup miss is the top's own ``trk_ready`` path of run T6
(see Boundary budgets, second attempt), which sign-off reports at -35.2 ps.
It does not cross a partition boundary.

The partition side fails on hold in ``func`` and ``shift`` at FF, on
``scan_in[2]`` and ``scan_in[3]`` of every copy (and ``scan_in[1]`` of
``u_layer2`` and ``u_layer6``), by 0.0 to 9.9 ps. Flat, the partition's
own paths from those pins read up to 9.9 ps less hold than its -30 ps
input budget gives it, the derate on the top's clock tree that X2
describes. The partition meets the budget alone (run R5, hold +11.0 ps at
FF), but its input hold repair keeps too little beyond it for these four
pins. The whole unit still meets hold (+4.7 ps at FF). The item stays in
``signoff/pending`` under ``hru_flat_timing``.
