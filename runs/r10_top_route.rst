Top route: own scan chains, fabric pins and the M6 capacity
===========================================================

The top was taken from synthesis to GDS on the partitions' routed views. Three causes blocked
its route, each found in the reports of one run and fixed before the next.

Scan ports in functional mode
-----------------------------

The tree stage missed setup only on the scan ports, up to -180 ps at SS, because the
functional SDC gave them half a period and the partitions' own scan arcs already take half a
period each::

   u_stitcher/scan_out[3] (stitcher)  395.19
   scan_out[19] (out)                 727.37   required 470.00   slack -257.37   (place)

The tester uses these ports only in shift mode. The functional SDC keeps their delays for hold
and the port budgets and marks their setup false, with the reason beside it. The top floorplan
check now walks every chain and fails when a scan input reaches anything but a scan input,
which is the structural half of that argument. The top's 715 plain flops became scan flops and
were stitched into chain 20 (clk_fabric, 111 flops) and chain 21 (clk_sample, 604 flops); the
two asynchronous reset stages stay off the chains. A damaged copy with a broken chain 21 and a
functional load on ``scan_in[20]`` fails the check on both.

In shift mode ``rst_sample_n`` is an ordinary tester input and meets the removal checks of the
reset synchronizer's two asynchronous stages (-42 ps at SS after the tree), which the
functional constraints leave without a hold relation. A hold repair with the shift
constraints after the tree (4 buffers) and a second post-route hold pass cover them. A first
try with a 20 ps margin in that pass put 863 buffers on the chain hops (5.3% of the top's cell
area) and was dropped for the plan's 5 ps.

Fabric pins and the channel mouth
---------------------------------

Global routing then overflowed by 88 after 30 rounds, all of it at the mouth of the channel
beside band 3 and over band 3's east edge (x 305 to 340 um, y 50 to 90 um). The nets in those
gcells were the register bus (reg_rdata of the four bands, 155 nets; reg_wdata and reg_addr
branches, 151), the band and phasor transport hops and 40 AHB-Lite nets. The AHB-Lite ports
were spread over the whole west edge, so nets from ports above the stitcher's south edge came
down the channel into the logic region together with the register bus. With AHB-Lite,
``irq``, ``clk_fabric`` and ``rst_fabric_n`` packed into the west edge below the stitcher's
south edge, the same route ended with no overflow.

M6 over the partitions
----------------------

That route still took 26 rounds, its wire was 444 mm against 273 mm at the first pass, and the
repair after it found 711 slew misses and added 1,422 buffers, whose incremental route had
not ended after 15 minutes. The router's congestion report showed M6 at a capacity of 4 a
gcell over the partitions, against 9 for M7 at the same pitch, and 1.16 M tracks for M6
against 2.02 M for M7 over the die. The router treats M6 as a transition layer above the
partitions' M5 obstruction and halves it there, although no via can land on M5 over a
partition. With M6 the only horizontal layer over the band channels, every long net detoured.

An M6 adjustment of -1.0 gives the layer back its count. Outside the partitions M6 is then
counted at twice its tracks; region adjustments that would correct this broke the router's
capacity counts (38.5 M tracks), so that part is left to detailed routing.

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - wire (mm)
     - slew repairs
     - stage time
   * - ports spread, M6 halved
     - 88 after 30 rounds
     - 444
     - 
     - failed
   * - ports packed, M6 halved
     - 0 after 26 rounds
     - 444
     - 1,422 buffers
     - over 30 min
   * - ports packed, M6 restored
     - 0
     - 281
     - 49 buffers
     - 1.5 min

Route and the first whole sign-off run
--------------------------------------

Detailed routing took 16 minutes on 8 threads and left 4 M5 spacing markers, one at each band
channel's ``adc_data`` pin 60 nm from a VSS strap. The post-route setup repair crashed the
resizer in its buffer-removal move (signal 11); without that move it took setup from -58 to
-2.6 ps. The top reached GDS at -2.6 ps setup (4 endpoints, -7.6 ps in all) and +5.0 ps hold.

The top's first whole sign-off run (48 minutes, DRC 45 of them) gave SIGNOFF FAIL with 21
checks passed. Each failure and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - structure
     - ``ahb_htrans[0]`` unread
     - listed, with the reason (bursts are taken as singles)
   * - crossings
     - 110 held-data crossings unlisted
     - listed as qualified by the handshake synchronizers
   * - routing
     - the 4 M5 spacing markers
     - partition pins kept clear of the straps (r12)
   * - grid, ir
     - 392 supply pins of the clock padding buffers on no net
     - global_connect after clearing their dont_touch (r12)
   * - electrical
     - 33 wideband ports without a port buffer; 33 pins over 150 ps of slew
     - port buffers above the stitcher; post-route slew repair (r12)
   * - slack
     - -2.6 ps setup at SS
     - open
   * - levels, record
     - the partitions' runs were in another folder; no recorded top run
     - runs kept side by side under ``build/signoff``, the top recorded
