Floorplan check on a faulty database
====================================

``scripts/check_floorplan.py`` must fail on a bad input. We took the detailed placement of the first RTL run and
planted three faults in a scratch copy with OpenROAD:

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
   foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage; break } }
   write_db bad.odb

Bank 3 is unfixed and turned by 90 degrees, ``req_valid`` moves to the south edge and one channel loses its
blockage. The check, run as ``openroad -python -exit scripts/check_floorplan.py bad.odb flow/config.mk
synth_stat.txt``, exits with status 1::

    FAIL  macros fixed in place (u_data_banks.g_bank\[3\].u_bank.u_macro not)
    FAIL  macros in R0 or MY only (u_data_banks.g_bank\[3\].u_bank.u_macro R90 turned)
    FAIL  no row within the 1.08 x 1.08 um macro halo (72 found)
    FAIL  8 soft blockages over the macro channels (9 channels)
    FAIL  port req_valid on M5 at (100.00, 0.00), not on the north edge
    FAIL: 5 failed

The turned bank also overlaps rows, which the halo check reports. On the unmodified database every item passes and
the status is 0. The stage check of scan chains is skipped in both, because chains are stitched later.
