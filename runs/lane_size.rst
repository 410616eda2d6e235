Lane size at the first synthesis
================================

The first synthesis of the whole chip (Yosys generic cells, the RTL as first
integrated, before the lane change of commit 6482dc8) gave 57,910 cells and 13,166 flops, against the
plan's 32,000 and 8,000. One lane alone was 6,644 cells with 2,115 flops, so
the four lanes were almost half of the chip.

==============  =============  =====  ======================================
lane module     generic cells  flops  cause
==============  =============  =====  ======================================
mixer           2,237                 17 x 16 multiplier used twice a sample
cic             1,469          640    39-bit integrator and 24-bit comb rings
nco             1,127                 CORDIC for sine and cosine
halfband 23     1,025          ~620   delay line
halfband 11     653            ~300   delay line
==============  =============  =====  ======================================

The mixer's multiplier was removed by letting the CORDIC rotate the sample
itself (the vector (16 x, 0) rotated by minus the phase gives I and Q
directly), and the halfbands now sum their taps one coefficient bit per turn
of their ring, with no multiplier.

===========================  =========  ========
one lane                     before     after
===========================  =========  ========
generic cells                6,644      5,268
flops                        2,115      2,044
mapped area (slow corner)    150,049    134,328 um2
gain at DC                   2.000 a    2.000 a
ripple 0 to 19 kHz           0.39 dB    0.39 dB
rejection at 27.5 kHz        -45.4 dB   -45.4 dB
===========================  =========  ========

The lane's flops are now 75% of its area. They hold the filter state that the
function needs (CIC 630 bits, halfband delay lines 936 bits), which the plan
underestimated at 1,100 flops a lane, so the plan's 4,000 cells a lane is not
reachable without cutting the filters. The chip stays at four lanes, which the
product monitors and which the nine SRAMs serve; two lanes would still leave
about 40,000 cells. Unchecked: the lane's timing with wires (only the placed
chip run in placement.rst has it).
