Keep-out placement from the power map
=====================================

The keep-out for the chip's process and thermal monitor goes where the builder runs
hottest: the 25 um window of the spine west of centre, in column 1, among the slots clear
of that column's banks. The power of every instance comes from the top's whole sign-off
run (``build/top/signoff/power/instances.tsv``, the sustained workload at TT), placed by
the final DEF of run top-r2, and is summed over 25 um windows centred on the spine's
height (y 70.4 to 95.4 um), stepped by 2.5 um across column 1
(``python3 scripts/hot_window.py --power ... --def ... --spine 47.93 117.86 --column 87.264 159.516``).

==========  ==========  ==================
window x    power (mW)  clear of the banks
==========  ==========  ==================
87.3        6.229       no
89.8        6.217       no
92.3        0.428       no
94.8        0.439       no
97.3        0.370       no
99.8        0.347       no
102.3       0.266       no
104.8       0.230       no
107.3       0.207       no
109.8       0.183       no
112.3       0.142       yes
114.8       0.089       yes
117.3       0.035       yes
119.8       0.000       yes
122.3       0.068       yes
124.8       0.116       yes
127.3       0.197       yes
129.8       0.229       yes
132.3       0.242       yes
==========  ==========  ==================

The two windows at the column's west end hold a clock trunk buffer and lie over the north
bank. The map was taken with the keep-out already at x 119.1 to 144.8 um, which holds no
cells, so the windows across it read low. Among the clear windows the hottest is x 132.3 to
157.3 um, 0.24 mW, about 13 um east of the keep-out's present place, and that is the
chosen final place. It ends 8 um west of the die's centre and stays clear of the column's
banks, which sit at its west side. The layout has not been rebuilt with the keep-out there
yet; ``flow/top/outline.tcl`` still places it at 0.4 of the width.
