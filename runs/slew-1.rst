Slew-1: release 1.7's clock-path slew on sign-off's extraction
===============================================================

Release 1.7's layout of commit c0c89ca (final DEF a4d42f9f..., rebuilt byte for byte by
``make eco_final`` from an empty build folder) had one clock pin over the constraints'
clock-path slew limit of 60 ps at SS when read on sign-off's parasitics, while the clock
report, on the router's own extraction, read at most 54.2 ps. These runs find the cause and
check the flow's change (commit 8102546).

slew-1
  ``signoff run signoff/pwe_eco.toml --only electrical -v`` on that layout passed 13 of 13
  items; its slew items judge the cells' Liberty limit alone (``pass slew/func/SS: 0 pins
  over; worst load_slew175548/Y 0.2867 ns (at most 0.32)``), not the constraints'
  ``set_max_transition -clock_path 60``. The clock report's script, given that run's
  ``parasitics/SS.spef`` in place of the router's, read one tree pin over the limit in the
  functional mode: ``clkbuf_3_1_0__036139_/A``, 64.0 ps (50.2 ps on the router's
  extraction).

  The pin is the one load of net ``clknet_2_1_0__036139_``: a BUFx8,
  ``clkbuf_2_1_0__036139_``, beside the clock gate of engine 5's descriptor memory, drives
  it 110 um away, 108 um of that on M7. The router's extraction cuts the M7 run into about
  50-ohm sections (34 in all, 1,547 ohm, 17.1 fF); sign-off's keeps it as one section of
  1,355 ohm (18.0 fF in all), which reads the far end's slew 13.8 ps worse. Over all
  33,775 input pins of the clock network, functional mode at SS, sign-off's parasitics read long branches
  worse (10.4 ps at ``clkbuf_3_0__f__036134_/A``, 83 um from its driver, 50.6 ps against
  40.2 ps; 7.4 ps at a 98 um branch) and short register nets up to 5.1 ps better, 0.9 ps
  better on the mean; after the one pin over the limit, the highest reads 54.0 ps.

  OpenROAD's extraction of the same DEF (``flow/reference_spef.tcl``) equals sign-off's
  ``SS.spef`` but for the date line. The router's extraction of the routed database, with
  sign-off's cut resistances set, still cut the M7 run into 48-ohm sections.

  On sign-off's parasitics, with the driver sized up in place: BUFx8 64.0 ps at the pin,
  BUFx12 59.1 ps, BUFx16f 55.8 ps, BUFx24 54.6 ps; the load's output arrives 2.5, 5.0 and
  1.5 ps earlier than with the BUFx8 at SS.

slew-2
  The clock report of commit 8102546, which reads OpenROAD's extraction of the final DEF, on
  the same layout (rebuilt in a working tree of c0c89ca): **fails** at SS in both modes,
  ``over the limit 1 clkbuf_3_1_0__036139_/A``, 64.0 ps; 58.0 ps at TT and 55.1 ps at FF,
  which pass. This is the check seen to fail on a layout with the fault.

layout-12
  Both layouts with the flow of commit 8102546, in a build folder whose stages up to
  routing c0c89ca's flow had built from nothing (8102546 leaves them unchanged). Release 1.4: the clock judgement on the
  reference extraction lists the same two clock gate resizes as before, and the final DEF
  is unchanged (522b94fd...); its clock report reads at most 55.3 ps at SS. Release 1.7:
  the judgement lists the two split clock gate pins as before and sizes
  ``clkbuf_2_1_0__036139_`` up to BUFx16f (59.1 ps as BUFx12, 55.8 ps as BUFx16f); the ECO
  stage ends at +15.1 ps setup and +7.7 ps hold, as before, with 20,504 um2 of cells; final
  DEF 702e943d.... The clock report reads at most 56.2 ps at SS, 53.4 ps at TT and 52.1 ps
  at FF, all at ``clkbuf_3_1_0__036139_/A``, with no pin over the limit in either mode.
