views-02: hand-off views of the released design read back
=========================================================

``make views`` wrote the hand-off views from the routed database of
release-04 (clean clone of commit d9e9113, three lanes) as part of
``make signoff-record``, in about a minute on 4 threads. Each timing model
was written in a session of its own with one corner loaded, from the
functional constraints without the driving cell. We then read them back
as chip integration would::

    make views-readback        # 12 s
    make views-readback-bad    # 28 s, both damaged copies must fail

Every read-back session ended without an error. The only warnings were
those that ``tools/views_tools.mk`` allows: the netlist linked from Liberty
alone (4 sessions) and the eight tied ``ahb_hrdata`` outputs without an arc
(both models).

::

    top cells: ouidah_csi
    outline: GDS 247.968 x 154.980 um, abstract 247.968 x 154.98 um, origin 0.000 0.000
    cell without layout: fakeram_256x128 (allowed)
    fakeram_256x128: 7 placements in the GDS, 7 instances in the netlist
    netlist_ss.log:worst slack: setup 18.98 ps, hold 27.64 ps
    netlist_ff.log:worst slack: setup 347.87 ps, hold 9.79 ps
    netlist_shift_ss.log:worst slack: setup 4711.25 ps, hold 27.64 ps
    netlist_shift_ff.log:worst slack: setup 4823.36 ps, hold 9.79 ps
    abstract_ss.log:supply pin VDD: 22 on M9, 14 on M8
    abstract_ss.log:supply pin VSS: 23 on M9, 14 on M8
    abstract_ss.log:signal pins on the north M5 edge: 94
    abstract_ss.log:signal pins on the south M5 edge: 37
    abstract_ss.log:signal pins on the west M4 edge: 112
    abstract_ss.log:signal pins on the east M4 edge: 68
    abstract_ss.log:obstruction on M1: 147376 of 147376 grid points
    abstract_ss.log:obstruction on M7: 147376 of 147376 grid points
    abstract_ss.log:model with derates against the netlist, 110 outputs: late +7.54 ps (ahb_hrdata[8]), early -4.04 ps (ahb_hrdata[0])
    abstract_ss.log:model without derates against the netlist, 110 outputs: late -34.52 ps (est_ready), early +34.26 ps (est_ready)
    abstract_ff.log:model with derates against the netlist, 110 outputs: late +4.98 ps (ahb_hrdata[8]), early +2.78 ps (ahb_hreadyout)
    abstract_ff.log:model without derates against the netlist, 110 outputs: late -16.78 ps (est_ready), early +18.26 ps (est_ready)

The delivered SDC takes its budgets from these register clock pins::

    #   clk: u_intake.row_data[19]$_DFF_P_/CLK (ss +0.05 ps, ff -0.13 ps)
    #   hclk: u_ahb.slice1_q[29]$_DFF_P_/CLK (ss +0.16 ps, ff -0.17 ps)

The netlist's hold of 9.79 ps at FF under the delivered SDC equals
sign-off's 9.8 ps, and its setup at SS reads 18.98 ps against sign-off's
24.9 ps. That difference was not traced in this run. In views-01 the
read-back's timer read one ``AO332x1`` arc 7.9 ps more slowly than
sign-off.

With the block's derates applied to the models' arcs, every output lies
within 7.5 ps late and 4.0 ps early of the flat netlist at SS, on the safe
side. At FF one output, ``ahb_hreadyout``, has its early arrival 2.78 ps
later in the model than in the netlist, which is 2.78 ps on the unsafe
side for hold at the chip. In views-01 (four lanes) every output was on the
safe side. The integration notes give the margin to add.

``make views-readback-bad`` failed each damaged copy, as it must::

    [WARNING STA-0363] pin 'missing_u_intake.row_data[19]$_DFF_P_/CLK' not found.
    Error: ouidah_csi.sdc, 42 STA-0130
    [WARNING ORD-2002] Liberty cell ouidah_csi pin rpt_valid missing from LEF macro.
    Error: read_back_views.tcl, 271 the abstract has 310 signal pins and the netlist 311 ports

Not checked here: the GDS's SRAM cells are empty, because the kit has no
layout for ``fakeram_256x128``, and the SPEF files are one extraction
written once for each corner, because the kit has one set of rules.
