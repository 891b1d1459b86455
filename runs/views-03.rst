views-03: hand-off views of release 1.1 read back
=================================================

``make views`` wrote the hand-off views from the routed database of
release-05 (clean clone of commit 4382986) as part of
``make signoff-record``. Each timing model was written in a session of its
own with one corner loaded, from the functional constraints without the
driving cell, then compared with the flat netlist under the delivered SDC,
and its output arcs were moved onto the safe side of the netlist
(``flow/write_views.tcl``, output arc margins). We then read them back as
chip integration would::

    make views-readback views-readback-bad     # 48 s together

::

    top cells: ouidah_csi
    outline: GDS 247.968 x 154.980 um, abstract 247.968 x 154.98 um, origin 0.000 0.000
    cell without layout: fakeram_256x128 (allowed)
    fakeram_256x128: 7 placements in the GDS, 7 instances in the netlist
    netlist_ss.log:worst slack: setup 30.67 ps, hold 25.66 ps
    netlist_ff.log:worst slack: setup 333.67 ps, hold 10.28 ps
    netlist_shift_ss.log:worst slack: setup 4791.85 ps, hold 25.66 ps
    netlist_shift_ff.log:worst slack: setup 4859.46 ps, hold 10.28 ps
    abstract_ss.log:model with derates against the netlist, 110 outputs: least late margin +0.76 ps (ahb_hrdata[5]), least early margin +0.02 ps (scan_out[9])
    abstract_ss.log:model without derates against the netlist, 110 outputs: least late margin -33.21 ps (est_ready), least early margin -33.93 ps (est_ready)
    abstract_ff.log:model with derates against the netlist, 110 outputs: least late margin +0.69 ps (ahb_hrdata[1]), least early margin +0.04 ps (scan_out[9])
    abstract_ff.log:model without derates against the netlist, 110 outputs: least late margin -16.53 ps (ahb_hrdata[1]), least early margin -17.73 ps (est_ready)

The early output arcs were moved 3.6 ps earlier in the SS model and 3.1 ps
in the FF model, as each library's ``comment`` states; the late arcs did not
need to move. With the block's derates applied to the models' arcs, every
output of both models now lies on the safe side of the flat netlist, early
and late. In views-02 ``ahb_hreadyout`` was 2.8 ps on the unsafe side at FF.
The cause was the clock pin's driver: the chip's timer loads it with the
pin's capacitance as one lumped load, and the flat netlist sees the
resistance of the clock net hide part of it, so every clocked output of a
model came out a few ps late on both edges. Without the derates the margins
to add are 33.2 and 33.9 ps at SS and 16.5 and 17.7 ps at FF.

The netlist's hold at FF under the delivered SDC is 10.28 ps against
sign-off's 10.2 ps. Its setup at SS reads 30.67 ps against sign-off's
34.2 ps; as in views-02, the read-back's timer is the place-and-route tool's,
not sign-off's, and the difference was not traced.

``make views-readback-bad`` failed each damaged copy, as it must. The damaged SDC, LEF and FF model
fail in turn; the model case, new here, is an FF model with the early tables of ``ahb_hreadyout`` raised by
10 ps::

    Error: ouidah_csi.sdc, 42 STA-0130
    on the unsafe side with derates: ahb_hreadyout early arrival 6.693 ps beyond the netlist's
    Error: read_back_views.tcl, 294 timing model arrivals on the unsafe side of the netlist: 1
    Error: read_back_views.tcl, 222 the abstract has 310 signal pins and the netlist 311 ports

Not checked here: the input pins' setup and hold arcs and the clock-tree
arcs of the models are not compared with the netlist, the GDS's SRAM cells
are empty because the kit has no layout for ``fakeram_256x128``, and the
SPEF files are one extraction for each corner.
