r05: detailed routing of r03 with 8 threads
============================================

:RTL: commit 20ee84c (frozen)
:flow: r03's globally routed database, ``flow/route.tcl`` with 8 threads
:reached: the second router iteration; stopped

Why
---

In r03 the router ran with 14 threads, took 47.8 GB at its peak on a
48 GB machine and swapped in its second iteration. This run asked whether
fewer threads take less memory, and what the violations are.

Figures (router log)
--------------------

- Pin access and track assignment as in r03: 144,874 instances, 138,166
  nets, 1,615,768 guides.
- First iteration: 91,149 violations, the same count as r03 with 14
  threads, in 49 minutes (r03: 30 minutes). By kind and layer, the same
  as r03: M2 end-of-line keep-out 27,393, M2 shorts 8,666, M2 end of line
  5,663, M2 recheck 5,811, M3 metal spacing 4,549, M3 shorts 3,489; in
  all 78% of them on M2 and M3.
- Memory: 45.9 GB at the peak of the first iteration (r03: 47.8 GB). The
  router's memory follows the design, not its thread count.

What it decided
---------------

The run was stopped in its second iteration. Fewer threads do not save
memory, so the router gets 14 threads with nothing heavy beside it, and
the next pass (r07) caps its iterations to reach a whole sign-off run
with the violations left in it.
