Monsoon-LBC
===========

Monsoon-LBC is the loopback self-calibration engine of a coherent optical
DSP, built as one flat ASAP7 block at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   units
   interface
   integration
   design_review
