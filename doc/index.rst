Wesel-TRK
=========

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   units/hog
   units/fft
   units/corr
   units/recip
   units/peak
   units/update
   units/scale
   units/control
   floorplan
   constraints
   verification
   integration
   handoff
   design_review
   release
