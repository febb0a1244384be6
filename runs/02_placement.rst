===========================
Run 02: first placement
===========================

1 Result
========

The flow ran from synthesis through timing-driven global placement, detailed placement
and repair_design on the RTL of commit a86028d. The core is 216.432 x 135.270 um
(1.6 times as wide as high) at 54.11% starting utilization, with 13,593 um2 of cells
after the scan swap and 2,247 um2 of SRAM. The die is 220.752 x 139.590 um.

.. image:: 02_placement.png
   :width: 600

Placed timing with ideal clocks was read from reports/3_place_timing.rpt::

   Endpoint: g_lane[1].u_lane/u_gradient/s3_shear_product[0][19]$_DFF_P_
   Startpoint: u_register_file/g_bank[0].value[3]$_SDFF_PP0_
        8   14.0   67.1   85.6  213.7 ^ place2780/Y (BUFx3_ASAP7_75t_L)
       14   11.2   72.4   69.3  283.0 ^ g_lane[1].u_lane/u_gradient/place2777/Y (BUFx2_ASAP7_75t_L)
                                40.4   slack (MET)

===========================  ==========
Figure                       Value
===========================  ==========
Setup WNS, slow corner       +40.4 ps
Setup TNS, slow corner       0
Hold WNS, fast corner        -12.4 ps
Instances                    100,404
check_floorplan              34 of 34
===========================  ==========

2 Findings
==========

The worst paths run from the view registers (shear) through a buffer tree of about
280 ps into every lane's shear product. They are the first candidates for register
cloning.

The functional SDC holds scan_en at 0, so repair_design left the scan enable net
unbuffered, with 13,417 loads and a slew far over the limit. The placement script now
frees scan_en and test_mode for repair_design. Hold was not repaired in this run.
