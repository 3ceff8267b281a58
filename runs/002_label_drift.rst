Label shift over 600 frames (model)
===================================

``tests/model_drift.py`` runs the whole-frame model in closed loop: the crop
of each frame is centred on the previous estimate, as the gimbal does, and
the distance between the estimate and the true target centre is the lag.
With ``--integer-label`` the update is given the shift rounded to whole
cells, which is the plan before the design review's OP-2 fix.

.. list-table:: Lag over the last 100 of 600 frames (C = 8, model at commit c6d504e)
   :header-rows: 1

   * - Scene
     - Integer label
     - Interpolated label
   * - Moving 5 px a frame across, 2.5 down
     - mean 14.42 px, largest 16.02 px
     - mean 0.98 px, largest 1.80 px
   * - Growing 0.08% a frame, moving 1 px across
     - mean 15.12 px, largest 16.82 px
     - mean 4.12 px, largest 4.74 px

The integer label trains the filter a fraction of a cell behind the target
every frame and the lag settles near 15 px, as the review predicted. The
interpolated label keeps it near 1 px for the moving target.

Two weaknesses showed and are open. The growing target still lags by 4 px.
The scale estimate does not follow the target: for the moving target the
radius estimate ran away from 28 px to 145 px, and for the growing target it
reached 30 px against a true 45 px. The scale filter's own quality (its
label width, learning rate and the patch sampling of the synthetic scene)
has not been examined.
