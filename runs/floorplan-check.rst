Floorplan check on a faulty database
====================================

``scripts/check_floorplan.py`` must fail on a bad input. We took the detailed placement of the final run and planted
faults in a scratch copy, in an OpenROAD run:

.. code-block:: tcl

   read_db 3_place.odb
   set block [ord::get_db_block]
   set bank [$block findInst {u_data_banks.g_bank\[3\].u_bank.u_macro}]
   $bank setPlacementStatus PLACED
   $bank setOrient R90
   set pin [lindex [[$block findBTerm req_valid] getBPins] 0]
   set box [lindex [$pin getBoxes] 0]
   set layer [$box getTechLayer]
   odb::dbBox_destroy $box
   odb::dbBox_create $pin $layer 100000 0 100024 500
   write_db bad.odb

Bank 3 is unfixed and turned by 90 degrees, and ``req_valid`` moves to the south edge. A copy of ``flow/config.mk``
raises ``MAX_ROUTING_LAYER`` to M8. The check, run as ``openroad -python -exit scripts/check_floorplan.py bad.odb
config.mk synth_stat.txt``, exits with status 1::

    FAIL  macros fixed in place (u_data_banks.g_bank\[3\].u_bank.u_macro not)
    FAIL  macros in R0 or MY only (u_data_banks.g_bank\[3\].u_bank.u_macro R90 turned)
    FAIL  no row within the 1.08 x 1.08 um macro halo (72 found)
    FAIL  8 macro channels (9 planned), cells at most 45.0% of each (highest 25%)
    FAIL  port req_valid on M5 at (100.00, 0.00), not on the north edge
    FAIL  signal layers M2 to M8 (M1 to M7)
    FAIL: 6 failed

The turned bank overlaps rows and closes a channel, which the halo and channel items report too. On the unmodified
database and settings every item passes and the status is 0. Scan chains are not checked in either, because they
are stitched in a later stage. An earlier version of the check, which counted soft blockages, failed the same way on
the first RTL's placement with one blockage removed.
