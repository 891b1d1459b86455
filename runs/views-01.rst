views-01: hand-off views read back on the release database
==========================================================

We wrote the hand-off views from the routed database of release-01 (the
release run of commit f1db6b4, 4 lanes) with the view scripts of commit
6e85689, and read them back as chip integration would. ``VIEWS_RESULTS``
pointed at that run's results folder, which make reads and leaves as it is.

::

    make views VIEWS_RESULTS=<release-01 results>            # 1 min 30 s, 4 threads, empty build/views
    make views-readback VIEWS_RESULTS=<release-01 results>   # 12 s
    make views-readback-bad VIEWS_RESULTS=<release-01 results>

Changes
-------

Parasitics. The views used to copy the flow's SPEF, which the
place-and-route tool extracts by its own method. In the SS model's session
that SPEF gave 19.04 ps of setup slack, where sign-off's extraction gives
27.61 ps in the same session, so the SS model was written from wires that
sign-off never timed.
The views now extract the DEF in OpenROAD with the platform's rules and cut
resistances, as sign-off does, and write the result once for each sign-off
corner. ``ouidah_csi_ss.spef`` and ``ouidah_csi_ff.spef`` equal sign-off's
``SS.spef`` and ``FF.spef`` of release-01 apart from the date line (``cmp``
after removing ``*DATE``).

Constraints. The delivered SDC used to be a copy of the functional
constraints, which source the sign-off command's helper to find the mean
clock arrival. The views now write ``ouidah_csi.sdc`` and
``ouidah_csi_shift.sdc`` from the routed database: in a session with SS and
FF loaded, each clock's budget reference is the register clock pin whose
arrival is nearest the mean at both corners, and its name is written into
every port delay. The files source nothing.

::

    #   clk: u_intake.g_slot[8].slot_data[43]$_DFF_P_/CLK (ss -0.11 ps, ff +0.08 ps)
    #   hclk: u_ahb.commit_data[82]$_DFF_P_/CLK (ss +0.34 ps, ff -0.23 ps)

Abstract. The supply pins now hold the M8 straps (14 VDD, 15 VSS) beside
the M9 straps (23 each).

Derates. We wrote the SS model twice in one session, once under the
constraints' derates and once with every derate set to 1.0. The
clock-to-output tables came out identical, and the setup and hold tables
differed, so the model writer leaves the derates out of the clock-to-output
and clock-tree arcs. The arcs therefore stay underated, and
the integration notes (``doc/integration.rst``) give the chip the derate to
apply and the margin without it.

Read-back
---------

Every session ended without an error or an unlisted warning. The only
warnings were the two that ``tools/views_tools.mk`` allows: the netlist
linked from Liberty alone (4 sessions), and the eight tied ``ahb_hrdata``
outputs without an arc (both models).

::

    top cells: ouidah_csi
    outline: GDS 250.830 x 158.490 um, abstract 250.83 x 158.49 um, origin 0.000 0.000
    cell without layout: fakeram_256x128 (allowed)
    fakeram_256x128: 7 placements in the GDS, 7 instances in the netlist
    netlist_ss.log:worst slack: setup 27.50 ps, hold 27.05 ps
    netlist_ff.log:worst slack: setup 335.02 ps, hold 4.82 ps
    netlist_shift_ss.log:worst slack: setup 4668.20 ps, hold 27.05 ps
    netlist_shift_ff.log:worst slack: setup 4789.72 ps, hold 4.82 ps
    abstract_ss.log:supply pin VDD: 23 on M9, 14 on M8
    abstract_ss.log:signal pins on the north M5 edge: 94
    abstract_ss.log:signal pins on the south M5 edge: 37
    abstract_ss.log:signal pins on the west M4 edge: 112
    abstract_ss.log:signal pins on the east M4 edge: 68
    abstract_ss.log:obstruction on M1: 152646 of 152646 grid points
    abstract_ss.log:obstruction on M7: 152646 of 152646 grid points
    abstract_ss.log:model with derates against the netlist, 110 outputs: late +4.00 ps (est_ready), early -7.03 ps (ahb_hrdata[0])
    abstract_ss.log:model without derates against the netlist, 110 outputs: late -35.65 ps (ahb_hrdata[0]), early +36.13 ps (est_ready)
    abstract_ff.log:model with derates against the netlist, 110 outputs: late +3.23 ps (rpt_data[41]), early -4.21 ps (ahb_hrdata[0])
    abstract_ff.log:model without derates against the netlist, 110 outputs: late -18.44 ps (ahb_hrdata[0]), early +19.80 ps (est_ready)

The same delivered SDC, read once more in OpenSTA on the netlist and SPEF,
gave sign-off's figures: setup 27.96 ps and hold 27.10 ps at SS, hold
4.69 ps at FF, and ``ahb_hrdata[0]`` arriving at 759.78 ps at SS and
387.40 ps at FF, against 759.8 ps and 387.4 ps in sign-off's reports. That
session is not part of a make target.

.. list-table:: ``ahb_hrdata[0]``, late arrival after the ``hclk`` edge (ps)
   :header-rows: 1

   * - Corner
     - Sign-off
     - Netlist, read-back
     - Model with derates
     - Model without derates
   * - SS
     - 759.8
     - 767.7
     - 768.7
     - 732.1
   * - FF
     - 387.4
     - 391.3
     - 391.5
     - 372.8

The read-back's timer reads this path 7.9 ps later than sign-off at SS,
almost all of it in one ``AO332x1`` arc, and the models inherit that.

``make views-readback-bad`` failed each damaged copy, as it must:

::

    [WARNING STA-0363] pin 'missing_u_intake.g_slot[8].slot_data[43]$_DFF_P_/CLK' not found.
    Error: ouidah_csi.sdc, 44 STA-0130
    [WARNING ORD-2002] Liberty cell ouidah_csi pin rpt_valid missing from LEF macro.
    Error: read_back_views.tcl, 271 the abstract has 310 signal pins and the netlist 311 ports

.. list-table::
   :header-rows: 1

   * - Item
     - release-01 views
     - views-01
   * - SPEF
     - one file, the flow's extraction
     - SS, TT and FF, equal to sign-off's
   * - SS setup slack in the model's session
     - 19.04 ps
     - 27.61 ps
   * - SDC
     - sources the sign-off helper
     - stands alone, with reference pins
   * - supply pins
     - M9
     - M8 and M9
   * - read-back
     - none
     - GDS, netlist, abstract and models, both modes, SS and FF

Open
----

- The GDS holds the SRAMs as empty cells, because the kit has no SRAM
  layout. The views do not meet the requirement of a GDS with the SRAMs
  merged, and the chip's merge must supply that layout.
- The clock-to-output arcs carry no derate (see above).
- No TT model is written. The TT SPEF is the same file as the others and was
  not read back on its own.
- The abstract was read and checked, but no router ran against it at a top.
- The OpenSTA comparison was run once by hand. The shift-mode SDC was read
  back only in the place-and-route tool.
- The model sessions still print the writer's warning that it leaves out
  exceptions with ``-to`` or ``-through``. Its effect on ``scan_in[15]`` is
  in the integration notes.
