Placement runs
==============

place-1
-------

The first full placement of ``teq`` at 4 taps (flow/floorplan.tcl to flow/place.tcl, 8 threads, about 22 minutes from synthesis). Timing-driven global placement, scan stitching into 16 chains, port buffers, repair_design and detailed placement. With ideal clocks the worst path was in the FIR's second tree stage::

    Startpoint: u_fir.digits_b[16]$_DFF_P_
    Endpoint: u_fir.group_sum_b[0][33]$_SDFFCE_PN0P_
    wns max -16.3
    tns max -49.8
    Design area 54570 um^2 55% utilization.

The misses were all in the FIR group sums, within 2% of the period. We added setup repair after placement with a 20 ps margin (flow/place.tcl), which brought the next run to a worst slack of +13.8 ps with WNS and TNS at 0.

place-2
-------

The same flow after synthesis was changed to fold each synchronous reset into its flop's clock-gate enable (flow/synth.tcl). Without that change Yosys's clockgate pass moved the enable of about 600 flops whose reset overrides the enable into a gate, so their reset would only act on enabled cycles. The synthesized netlist grew from 48,201 to 49,916 cells and from 71 to 109 clock gates. Placement still met setup with ideal clocks::

    Startpoint: u_interp_a.offset_in_use[0]$_DFF_P_
    Endpoint: u_interp_a.g_lane[3].partial_early[11]$_SDFF_PN0_
             16.3   slack (MET)
    wns max 0.0
    tns max 0.0
    Design area 54521 um^2 55% utilization.

The worst paths are now the interpolator's first stage (window select by integer offset, then the compressed products), the FIR tree and the return path of the sample store's parity. Hold is not repaired at placement. The placed picture (teq_placed.png) shows the datapath as one cluster under the LLR pair and the middle of the band, the LLR store's registers in the LLR pair's channel, and the sample store's registers spread along the reader channels, as the floorplan intends. The west and east ends of the band stay almost empty.

Not run on these databases: the clock tree, routing and the parasitic-based timing, which the back-end runs take up.
