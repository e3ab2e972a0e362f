r20: the speed grade's first routed pass
========================================

Run r20 took run r19's placed database through the clock tree, routing,
the ECO stage and the finish stage, 8 threads a stage, and then ran the
whole sign-off and ``make measure`` on the result. Its clock-tree stage is
the one that run r19 read: Vt first, then release 1.x's repair, with no
other change from release 1.x's stages. The ECO and finish stages ran in a
folder of their own, ``build/grade_pass1``, from a copy of the routed
database, so that the next pass could start beside them.

Two faults of the run itself are recorded here:

* The route stage's script was edited while the stage ran. OpenROAD reads
  a script as it runs it, and the stage stopped with a Tcl error on the
  script's last line, after it had written ``5_route.odb`` and all its
  reports. The commands up to there were the unedited ones, which the
  report files confirm (0 detailed-route violations, fill, area, picture).
  The database was used as it stood.
* The ECO stage stopped once on DRT-1231, a scan enable pin of
  ``u_correlator.g_cluster[3].u_cluster.u_feeder.replay[21]`` without an
  access point, on a net that the ECO did not touch. The stage now catches
  that error, takes the wires off that pin's net, routes it globally again
  and runs the detailed route again. The second attempt got past it.

Stages
------

.. code-block:: text

    4_cts        346 s   3,423 hold buffers, cells and taps 9,176 um2 (54.25%)
    5_route     1191 s   no overflow, 0 detailed-route violations
    5_eco       1606 s   95 capture cells moved to their pins, 319 hold buffers,
                         86 detailed-route violations left
    6_final      172 s   (4 threads, from the database with the violations)

Global route after the tree: core_clk -1.6 ps at SS with both corners
loaded before repair and -4.1 ps after it, the forwarded clock's outputs
aside. The route stage's gate is -30 ps.

The ECO's route violations
--------------------------

The ECO left 86 violations (59 shorts, 18 end-of-line keep-outs, 5 cut
spacing, 2 metal spacing, 2 rechecks), and the detailed router's
iterations stayed at 86. 69 of them lie within 10 um of the west edge,
between y = 0 and 140 um, 67 on M2: where the ECO moved the 95 capture buffers
and flops to the rows of their pins, among cells that it had locked.
Release 1.0's ECO stage moves the same kind of cells (111 of them on its own
database) and routed clean.
The stage therefore stopped, and its database was kept as
``5_eco_violations.odb``. The finish stage and sign-off ran on it only to
read the rest of the design.

Sign-off
--------

``signoff run signoff/monsoon_lbc_1100.toml -D build=build/grade_pass1
-D release=build/monsoon_lbc_eco``:

.. code-block:: text

    SIGNOFF FAIL monsoon_lbc_1100 (not signed off): 29 passed; failed: record;
    not applicable: antenna, rebuilt, levels, faults

``record`` fails because ``runs/signoff.csv`` has no row of the grade yet.
Sign-off's routing check found no short and no open, and its deck passed
on the 59 windows that it drew. The router's 86 markers are not in them,
so this database is not taken as clean.

.. code-block:: text

    setup  func SS +22.3 ps   coef_rx_ready to u_coef_writer.g_channel[1].issued[6]
    output setup func SS +73.8 ps   pat_yq_valid
    hold   func FF  +7.9 ps   g_capture_lane[2].u_capture_lane.beat_q[5] to a capture regfile's wdata_in
    hold   shift FF +7.9 ps   the same path
    setup  shift SS +4.685 ns
    IR drop VDD 1.89%, VSS 2.39%, both at g_tap[1]'s supply pins
    power  123.6 mW at TT on the workload at 909, 1,818 and 4,000 ps
    frozen ports, pins, pin order, outline: 0 changes against release 1.1
    calibration 35,634 cycles, die 28,755 um2

``make measure`` (``build/measure/grade_pass1_targets.txt``):

.. code-block:: text

    core_clk insertion 330.4 ps (350)      core_clk skew 64.5 ps (80)
    tx_fclk insertion  389.2 ps (420)      pattern lanes 38.2 ps in YQ (40)
    capture offsets 19.1 ps in XQ (20), 19.5 ps over all (60)
    SLVT 2.4%, 1,573 of 65,031 cells, of which 1,212 clock buffers
    utilization 54.4%, cells and taps 9,211 um2 (33 um2 below the 54.5% bound)

The drop map (G2)
-----------------

Worst drop at each macro's supply pins and over the standard cells, from
sign-off's pin voltages, against release 1.1's run r17:

.. code-block:: text

                    grade r20          release 1.1 r17
                    VDD     VSS        VDD     VSS
    g_tap[1]        1.89%   2.39%      2.40%   2.57%
    g_tap[0]        1.68%   2.24%      2.68%   2.75%
    capture regfile 1.60%   1.47%      1.50%   1.37%   (g_capture[1].g_buffer[1], the worst)
    cells, 99%      0.30%   0.27%      0.28%   0.27%

The half-pitch M5 and M6 straps and the grid's M7 straps over the tap SRAMs
took 0.79 and 0.51 points off the worst points, with 7% more power. The
capture regfiles come next, at 1.6%, 1.4 points under the limit. The grid
is therefore not extended to them.

What the next pass changes
--------------------------

The capture cells move to their pins in the clock-tree stage, ahead of
hold repair and legalization, so that the main route takes their nets. The
ECO stage calls the same procedure, which should then move nothing. If the
ECO's incremental route still leaves violations, every signal net loses its
wires and the block is routed again on the global route's guides.
