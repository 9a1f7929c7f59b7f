Idle power
==========

The specification allows the standard cells 15% of their full-load power at
idle (links disabled, samples arriving, APB live). ``scripts/idle_power.py``
runs the bench's ``idle`` and ``workload`` runs on the final netlists of both
levels, reads each level's activity at the typical corner with its extracted
parasitics, and leaves the SRAMs out.

The first build read 19.2% (29.8 mW at idle against 155.3 mW). Split by
unit, the top's own cells drew 25.2 mW at idle and 26.3 mW under the
workload, so the spine's registers were clocked the same whether the links
ran or not. The clock tree of the top's free-running registers took
12.1 mW, the register file 4.95 mW (888 flops) and each cancellation stage
about 1.7 mW (235 flops). The partitions' root gates already held them at
1.17 mW each.

The RTL change of commit 33958a8 puts the spine's enable-loaded registers
behind gates of their own (12 in the register file, 5 in each stage, listed
in the plan's power intent). The closure build reads 12.6%:

.. list-table::
   :header-rows: 1

   * - build
     - idle (mW)
     - workload (mW)
     - share
   * - first build (397cea7), top
     - 25.2
     - 26.3
     -
   * - first build, four partitions
     - 4.7
     - 129.1
     -
   * - first build, total
     - 29.8
     - 155.3
     - 19.2%
   * - closure build (33958a8), top
     - 13.3
     - 15.2
     -
   * - closure build, four partitions
     - 4.7
     - 127.5
     -
   * - closure build, total
     - 18.0
     - 142.6
     - 12.6%
   * - release build (145-row spine), top
     - 13.6
     - 15.5
     -
   * - release build, four partitions
     - 4.7
     - 127.8
     -
   * - release build, total
     - 18.3
     - 143.0
     - 12.8%

The release build's rows are the sums of its groups in ``split.txt`` (top:
registers 4.031 and 4.758, combinational logic 0.639 and 1.141, clock
network 8.950 and 9.640, leakage 0.007 mW; the partitions' groups as in the
closure build's table below), and its total is the script's own line:
18.279 mW at idle against 143.025 mW, 12.8% (``make own-checks`` on the
release build). The top's clock network grew by 0.26 mW at idle with the
taller spine and the ECO rounds' buffers.

The split of the closure build, from ``split.txt`` of the script's run (mW,
typical corner). The groups come from report_power's rows, which give three
digits, so they add up to within 0.3 mW of the totals above.

.. list-table::
   :header-rows: 1

   * - level
     - part
     - idle
     - workload
   * - top
     - clock network
     - 8.690
     - 9.370
   * - top
     - registers
     - 4.067
     - 4.820
   * - top
     - combinational logic
     - 0.529
     - 0.978
   * - top
     - leakage
     - 0.006
     - 0.006
   * - partitions
     - clock network
     - 3.088
     - 61.360
   * - partitions
     - registers
     - 1.413
     - 53.333
   * - partitions
     - combinational logic
     - 0.146
     - 13.040
   * - partitions
     - leakage
     - 0.023
     - 0.023

By unit, the top's clock tree (8.47 mW idle, 9.13 mW workload) is now most
of the idle power. It is the tree up to the gates and the buffers that the
tree builder puts after them, which run with every clock. The register file
draws 1.37 mW, each stage 0.56 to 0.62 mW (its sample path still loads one
sample in four), the sample front end 0.56 mW and the partitions' ungated
groups (``u_ctrl``) 1.17 mW in all. The loop engine and BIST draw 0.02 and
0.11 mW.

Gating the partitions' tree ahead of the root gate and the sample front end
was not tried; the share met the 13.5% aimed at without them. Glitch power is
left out, because the activity comes from simulations without cell delays.

Release 1.2
-----------

On the release 1.2 build (one ``make signoff`` from a clean checkout of
5aa61c7; the script ran as ``make check-idle-power`` on that build after
the make had stopped on the flat timing check) the script reads 13.0%:
18.659 mW at idle against 144.015 mW under the workload. By level and part
(mW, typical corner, from the script's own table):

.. list-table::
   :header-rows: 1

   * - level
     - part
     - idle
     - workload
   * - top
     - clock network
     - 9.160
     - 9.920
   * - top
     - registers
     - 4.106
     - 4.859
   * - top
     - combinational logic
     - 0.606
     - 1.129
   * - top
     - leakage
     - 0.006
     - 0.006
   * - partitions
     - clock network
     - 3.190
     - 60.590
   * - partitions
     - registers
     - 1.407
     - 52.547
   * - partitions
     - combinational logic
     - 0.141
     - 14.940
   * - partitions
     - leakage
     - 0.021
     - 0.021

By unit, the top's clock tree up to the gates takes 8.945 mW at idle, the
register file 1.385 mW, each stage 0.56 to 0.66 mW and the sample front end
0.557 mW; in the partitions the clock tree takes 3.184 mW and the ungated
``u_ctrl`` groups 1.170 mW, all four together.

Release 1.3
-----------

On the release 1.3 build (one ``make signoff`` from a clean checkout of
b16419c, whose ``make own-checks`` ran the script) the script reads 12.9%:
18.549 mW at idle against 144.115 mW under the workload. By level and part
(mW, typical corner, from the script's own table):

.. list-table::
   :header-rows: 1

   * - level
     - part
     - idle
     - workload
   * - top
     - clock network
     - 9.130
     - 9.890
   * - top
     - registers
     - 4.106
     - 4.860
   * - top
     - combinational logic
     - 0.584
     - 1.101
   * - top
     - leakage
     - 0.006
     - 0.006
   * - partitions
     - clock network
     - 3.185
     - 60.710
   * - partitions
     - registers
     - 1.408
     - 52.547
   * - partitions
     - combinational logic
     - 0.142
     - 14.970
   * - partitions
     - leakage
     - 0.021
     - 0.021

By unit, the top's clock tree up to the gates takes 8.908 mW at idle, the
register file 1.365 mW, each stage 0.55 to 0.65 mW and the sample front end
0.554 mW; in the partitions the clock tree takes 3.179 mW and the ungated
``u_ctrl`` groups 1.170 mW, all four together.
