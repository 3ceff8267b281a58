009 Clock tree attempt 5: gates held at the centre, smaller clusters
=====================================================================

Commit 2246a61 with two changes to ``cts.tcl``, on the stitched placement of
runs/006, 4 threads. The question was whether the skew of attempt 4 (182 ps
at SS against 80) came from the long leaf nets.

Reading attempt 4
-----------------

Arrivals at SS with placement parasitics, per unit clock gate, on the
database after the tree (own script, not committed):

.. code-block:: text

   register u_cg_fft.u_icg       n   7240 min  337.0 mean  405.6 max  491.6
   register u_cg_hog.u_icg       n   8978 min  325.7 mean  403.8 max  463.5
   register u_cg_scale.u_icg     n   9519 min  342.1 mean  368.3 max  428.3
   register u_cg_update.u_icg    n   4248 min  339.2 mean  380.7 max  431.2
   register core_clk_free_root   n    147 min  309.2 mean  330.3 max  352.1

The spread inside one branch (up to 154 ps in the FFT's) is as large as the
spread between branches. The latest flop's path has three branch levels of
25, 82 and 78 ps and a leaf of 69 ps, and the tree builder reports an
average sink wire length of 109 to 175 um in the large branches.

The gates do not stay at the centre. ``cts.tcl`` puts them in a column
there, but the tree builder moves each gate toward its registers (the
FFT's gate ended at 184.6, 177.7 um and the HOG's at 95.8, 127.7 um).

Change and result
-----------------

Gates held at the centre (FIRM) and sink clusters of 30 within 50 um in
place of 40 within 100 um:

.. list-table::
   :header-rows: 1

   * - SS, placement parasitics, after the tree
     - Attempt 4
     - Attempt 5
   * - Core skew
     - 183.1 ps
     - 244.0 ps
   * - Insertion, latest
     - 493.9 ps
     - 553.6 ps
   * - Insertion, mean
     - 386.4 ps
     - 404.8 ps

Both got worse. With the gates held at the centre every branch has to span
the distance from the centre to its unit's registers, and the smaller
clusters added a level in places. Attempt 4's settings stay in ``cts.tcl``.
The run was stopped after the tree, during hold repair.

What limits the tree
--------------------

Each unit's registers are spread over much of the band, so every branch is
long, and the tree builder balances its branches only roughly. Placement
regions for the units (written, and off since global placement diverged
with them, runs/004) and a trunk of our own are the next attempts.
