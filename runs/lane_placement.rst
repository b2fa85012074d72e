Lane placement at the real clock
================================

Run lane-place-1, RTL and scripts of commit 0011e69, ``make lane-place``, six threads. The lane was synthesized at SS with LVT and SLVT
cells, its flops swapped for scan flops after the floorplan and stitched into eight chains after the first global
placement, and placed with the func constraints.

Result
------

The worst setup slack is -2.1 ps, on the eight ``scan_out`` ports only. Every register-to-register and functional port
path meets. The goal of this stage was no worse than -42 ps.

::

  worst slack max -2.1
  tns max -14.7
  scan_out[6] (output)                  480.0  482.2   -2.1 (VIOLATED)
  fetch_rsp_data[127] (output)          244.6  244.4    0.2 (MET)
  u_cclm_unit.scaled[0][0][13]$_DFF_P_/D  779.6  752.2   27.4 (MET)

================================  ======================
figure                            value
================================  ======================
cells after synthesis             38,604 (13,597 flops)
cells after placement             44,170
SLVT share                        2.4%
core                              235.0 x 116.6 um
starting utilization              53.9%
routing demand (global estimate)  22.9%, 38 edges over
================================  ======================

Cause of the remaining miss
---------------------------

Each chain ends on a lockup latch that opens on the falling clock edge, so the path to ``scan_out`` starts half a cycle
late, and the func constraints give the scan ports the same 40% budget as the ring. These are not functional paths. The
fix is a written exception on the scan outputs in the functional modes, or a budget for scan ports that counts from
the falling edge. It is open.

Unchecked
---------

The estimated static IR drop before the clock tree is 1.46% at its worst, against the partition's 1.0%. Only seven of
44,412 supply pins exceed 1%, all at clock gates that drive unbuffered gated nets before the tree exists. The estimate
uses SS libraries and a flat activity of 0.2, not the workload. On lane-place-2 the same estimate (``make lane-ir``) reads 1.52%, and its worst pins were not read. It must be
read again after the clock tree.

Equivalence of the placed netlist (scan held off, scan outputs and lockup latches taken out) with the RTL passed in
16 s.
