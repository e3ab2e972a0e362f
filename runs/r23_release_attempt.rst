r23: first clean-checkout make signoff of all three releases
=============================================================

Run r23 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
clone of commit 248588e, into an empty build folder, with the locked limits
beside the clone. It started at 08:34:24 UTC and the make stopped at
10:09:01 UTC with an error, because the three sign-off runs that its recipe
started side by side ran the machine out of its 48 GB: the kernel's
out-of-memory killer ended one of them, and none of the three wrote a
verdict. Release 1.2 is therefore not declared from this run. Commit
after 248588e runs release 1.2's sign-off after the other two, as release
1.0's and 1.1's ran side by side in run r17.

What the run did
----------------

The grade's flow ran beside release 1.0's and the ECO's (``make -j2``):

.. code-block:: text

    release 1.0 and grade side by side:
      1_synth 44 s and 49 s, 2_floorplan 19 and 20 s, 3_place_global 115 and
      114 s, 3_place 89 and 88 s, 4_cts 260 and 277 s, 5_route 1,140 and
      1,118 s, 5_eco 636 and 671 s, 6_final 177 and 165 s, 6_gds 10 s each
    release 1.1 (the ECO): 5_eco 659 s, 6_final 171 s, 6_gds 11 s


* The grade's databases from placement to the final one are byte for byte
  run r22's, and so are its final netlist and DEF; its SPEF differs only
  in the date line.
* Release 1.0's final netlist and DEF equal those of the build folder that
  runs r17 to r22 read. Release 1.1's final netlist is equal too, and its
  DEF differs in the wiring of a few nets.

The own checks then passed on each final database, and both hand-offs:

.. code-block:: text

                        release 1.0      release 1.1      release 1.2
    check-floorplan     23 of 23         23 of 23         23 of 23
    prove-shift         PASS             PASS             PASS
    make measure        7 of 7           7 of 7           7 of 7
    scan-shift          PASS, 8 chains   PASS, 8 chains   PASS, 8 chains
    reset-xcheck        PASS (RTL, synthesized and final netlists, each)
    handoff             -                PASS, 13 views   PASS, 13 views
    handoff-models      -                PASS, 42 rows    PASS, 42 rows

``make measure`` gave the figures of runs r17 and r22: utilization 54.2%,
54.2% and 54.4%, capture offsets 13.4, 13.4 and 11.9 ps at worst, pattern
lanes 36.0, 36.0 and 37.3 ps.

The sign-off runs
-----------------

The recipe started ``signoff run`` on the three configurations at once. All
three had passed lock, design, bench and coverage when, at 10:09, the kernel
logged ``Out of memory: Killed process 767 (python3)``, with 6 GB resident
in that process alone, and the make ended with ``Error 1``. None of the
three logs has a verdict, and ``runs/signoff.csv`` was not written.

Releases 1.0 and 1.1 after the rebuild
--------------------------------------

In the same clone, ``signoff run --release`` on the rebuilt databases of
releases 1.0 and 1.1, side by side, which also compares every recorded
figure with ``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS monsoon_lbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS monsoon_lbc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

So releases 1.0 and 1.1 still rebuild to their recorded figures beside the
grade's flow. The grade's own ``--release`` run was not made: there was no
time left in the session for it after these two.
