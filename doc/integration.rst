Integration notes
=================

These notes are for the chip team that places Serles-HRU beside the pattern
bank. The ports and registers are in the interface description, and the
floorplan and budgets in the specification.

Views
-----

``make views`` builds the hand-off views of the assembled unit and of the
partition from the committed sources. None of them is committed.

=========================  ===================================================
View                       Contents
=========================  ===================================================
GDS                        assembled unit, partitions included
LEF                        abstract of the unit and of ``hru_layer``
Liberty                    timing model of each level, one file a corner
Netlist                    final Verilog netlist of each level
SPEF                       extracted parasitics of each level and corner
SDC                        constraints of each mode (``func``, ``shift``)
Pin order                  north and south edges of the unit, west edge of
                           the partition master
=========================  ===================================================

Conditions on the neighbours
----------------------------

The unit relies on these conditions, which its own logic does not check:

* The pattern bank never sends road ID 0xFFFFF as a road. It sends exactly
  one closing word (road ID 0xFFFFF) for every event, also for an event
  without roads, and sends the roads of one event after the closing word of
  the previous one.
* After ``rst_n``, every hit link and the pattern bank start again at the
  first word of one common event. The track fitter discards the slots that
  were open when ``rst_n`` fell.
* ``rst_n`` is held low for at least 3 ``clk`` cycles. ``presetn`` is held
  low for at least 3 ``pclk`` cycles.
* To leave ``shift`` mode, both resets are pulsed with both clocks running.
* The fitter attributes each completion and each hit to an event by the
  event bit of the completion record, and closes an event on its
  end-of-event record.

Port timing
-----------

Port budgets count from the mean clock arrival at the registers of each
interface. The chip's tree must deliver ``clk`` to the unit's clock pin so
that these budgets hold once the unit's own insertion delay is added.

==================  ======  =========  ======================================
Ports               Clock   Budget     Meaning
==================  ======  =========  ======================================
``hit_*`` in        clk     555 ps     input delay
``road_*`` in       clk     445 ps     input delay
``trk_*`` out       clk     500 ps     output delay
``apb_*``           pclk    4 ns       input and output delay
==================  ======  =========  ======================================

The insertion delay of each interface is measured after clock tree
synthesis. The clock tree has not been built yet, so no figure is given.
