Top floorplan: free rows and partition alignment
================================================

The first floorplan runs of the top used a stand-in netlist with the real
ports, the four partitions as a provisional abstract and both SRAMs. Three
of them stopped, and each stop changed the floorplan scripts.

The free rows of the north channel were first a hard placement blockage.
Tap cells go in after the floorplan, so the blocked rows kept their taps and
end caps, and the detailed placer refused them:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (70).
   [WARNING DPL-9532] 70 of them are fixed and lie under a placement blockage,
   first PHY_EDGE_ROW_576_Right_1190. Make the blockage -soft, or leave these cells out of it.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The blockage is now soft. Global placement keeps the top 8 rows of the north
channel free, and the rows keep their taps, which the ECO's repeaters need.

The partitions were first stepped on a 0.432 um grid from the die's edge.
The macro placer refused a partition whose M5 pins then missed the top's
tracks (MPL-0005). Partitions now stand on a 0.192 um grid, which keeps
their M5 pins and the M7 straps of the shared strap plan on the top's tracks.

The SRAMs' grid halo (2 um) overlapped the rows that the tap step had kept
beside them (PDN-0008). The SRAM grid now takes the row halo of the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Stop
     - Change
   * - stand-in, first
     - MPL-0005, partition pin off the M5 tracks
     - partitions on the 0.192 um grid
   * - stand-in, second
     - PDN-0008, SRAM halo over rows
     - SRAM grid halo equals the row halo
   * - stand-in, third
     - DPL-0033, taps under the north blockage
     - soft blockage over the top 8 rows
   * - stand-in, fourth
     - none, placed in 37 s
     -

Pins that an M5 strap would block now move to M7 (or M3), which the pin
script reports by layer. Nothing here was timed.
