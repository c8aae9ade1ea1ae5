=====================================================
Run p5: setup repair at placement
=====================================================

1. Cause
========

Run p4 missed placed setup by 67.1 ps. Its worst group started at
``u_axis/a2_row_mantissa``, an SDFHx1 that drove 19.5 fF of wire with a
245 ps slew, so the eleven-bit product behind it began 160 ps after the
clock. The flow had no timing repair before the clock tree, and the scan
flops are dont-use for synthesis, so nothing sized them.

2. Fix
======

flow/scripts/place_repair.tcl now runs ``repair_timing -setup`` at the end
of the resize step, with the SDFH sizes freed. The first attempt (run p5a)
ended its repair after 476 s with the worst slack at -289 ps. The flow leaves
``scan_en`` free so that shift paths get hold repair, and 11,813 SE pins
were timed at the functional period behind its 476 ps input budget:

.. code-block:: text

   [INFO RSZ-0094] Found 11813 endpoints with setup violations.
        0* | ... | -1171.060 | ... | depth_in/port_data\[140\]$_DFF_P_/SE
   [INFO RSZ-0049] Cloned 231 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.

Sign-off holds ``scan_en`` at 0 in mode func and times it at 10 ns in mode
shift, so its setup at 952 ps means nothing. flow/scripts/scan_enable.tcl
sets a setup false path from ``scan_en`` in the flow's repair steps only,
and is sourced again after the clock tree. Run p5 then sized 14 cells in
55 s and ended the step at +0.1 ps.

3. Result
=========

The table below compares p4 and p5, read with sign-off's view of mode func
(``scan_en`` and ``scan_mode`` at 0), SS, 5% OCV, 30 ps uncertainty, ideal
clocks and placement parasitics after detailed placement.

=======================  ===========  ===========
Figure                   p4           p5
=======================  ===========  ===========
WNS                      -67.1 ps     -3.0 ps
TNS                      -438.9 ps    -12.6 ps
Cells resized            0            14
Utilization at start     50.11%       50.11%
Utilization placed       52.30%       52.30%
SLVT share               0%           0%
=======================  ===========  ===========

The worst path is now the same product with the register buffered, and it
ends on a 12.9 fF wire into ``a3_row_high[20]``:

.. code-block:: text

   65.6   65.6 ^ u_axis/a2_row_mantissa[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   38.3  103.9 ^ u_axis/place11677/Y (BUFx6f_ASAP7_75t_L)
   ...
   70.5  867.2 ^ u_axis/_32605_/Y (XOR2x2_ASAP7_75t_L)
   15.6  882.9 ^ u_axis/a3_row_high[20]$_DFF_P_/D
   -3.0        slack (VIOLATED)

The remaining few picoseconds are left to the repair after the clock tree.
Utilization and SLVT figures are from checks/utilization.tcl and
checks/vt_share.tcl on the run's databases.
