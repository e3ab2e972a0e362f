r30: trial, hold of the core_clk to tx_fclk crossing repaired one corner at a time
===================================================================================

Run r30 is a trial in a scratch clone of commit 226d7ce, judged at global
route and not kept: the grade's clock-tree and route stages with the hold
repair of the core_clk to tx_fclk crossing taken out of the two-corner
sessions and done in sessions with one corner loaded. It started from run
r29's placed database (byte for byte the declared release's). Nothing of
it was detail-routed or signed off, and the committed flow is unchanged.

Why
---

Run r29's census showed the flow's hold repair, with both corners loaded,
inserting 3,326 buffers where the fast corner alone needs 2,229, about 350
of the difference at the pattern lanes: with both corners loaded, the
divided tx_fclk gets the slow corner's latency up to its divider at FF
too, and the flow repairs misses down to -94 ps that sign-off, one corner
at a time, reads as 10 misses down to -16 ps.

What changed (scratch only)
---------------------------

* Clock-tree and route stages: ``set_false_path -hold -from core_clk -to
  tx_fclk`` around the two-corner ``repair_hold_with_shift 10``, removed
  again after it (put in through ``released_stage.tcl``'s text map).
* After the clock-tree stage, three sessions on its database, each with
  one corner loaded and the flow's cells, repairing hold with the 10 ps
  margin: fast, slow, fast again. Setup at SS is seen only in the slow
  session.

The first attempt left the repair unchanged: its map entry began with the
newline that the entry before it (the setup repair line) ends with, so the
text map, which works left to right, never met it, while the check that
each entry stands once, which counts each entry alone, passed. This is a
weakness of ``released_stage.tcl``'s check: entries that overlap pass it
and are not all applied. The committed entries do not overlap (the
grade's capture cells and ``cts_grade.tcl`` are seen in its logs), but the
check does not prove that.

Result
------

.. code-block:: text

                                       run r29 (declared)   trial r30
    clock-tree stage, two corners
      endpoints within the 10 ps margin     1,691              1,561
      hold buffers                          3,327              2,111
    one-corner sessions (fast, slow, fast)      -              182, 34, 12
    hold buffers after the clock-tree stage 3,327              2,339
    cells and taps after the tree (um2)     9,160              9,071 before the one-corner sessions
    global route overflow                       0                  0
    at global route, before its repair (two-corner session)
      core_clk setup at SS               -1.6 ps, 2 paths   -4.9 ps, 2 paths
      tx_fclk hold at SS                   +34.0 ps          -0.0 ps, 1 path
      tx_fclk hold at FF, as read there    +6.3 ps          -73.8 ps, 130 paths (the error)
    route stage hold buffers                  147                73

The two-corner repair and the one-corner sessions together left 988
buffers fewer than the flow, about 72 um2 at 0.0729 um2 a BUFx2. The
pattern lanes' hold at SS, repaired to 10 ps in the slow session on
placement parasitics, fell to 0 at global route (the slow corner's figure
of the two-corner session, which the divided clock's error does not
touch), and the route stage's repair no longer looks at that crossing. So the route and ECO stages would
need the same one-corner sessions after their own repairs, with a
detailed route after the last one, before this could sign off.

At 9,071 um2 after the tree, before the one-corner sessions, the trial is
at 53.9%, under the utilization band's 54.0% floor; run r29 added 38 um2
between the tree and the final database. A grade with this repair may
therefore fall under the band's floor, which would be a listed miss: the
design is not padded to stay in the band.

What is left
------------

The committed flow and release 1.2 are unchanged. Making this change means
one-corner hold sessions after the clock-tree, route and ECO repairs, a
check that overlapping map entries are refused, and a new clean-checkout
build to declare release 1.2 again.
