.. Written by flow/release_figures.py from the release run of 56b47b7.
   Run it again after a release run instead of editing this file.

.. list-table:: Release run of 56b47b7 (base GDS ``588e42a0``, ECO GDS ``9d66e8a8``)
   :header-rows: 1

   * - figure
     - base
     - ECO
     - source
   * - stripe pitch of each net, stripe width
     - 50.4 um, 2.2 um
     - 50.4 um, 2.2 um
     - abstract, ``PIN VDD`` and ``PIN VSS``
   * - static drop at a 100 um strap pitch, VDD (limit 3%)
     - 0.094%
     - 0.094%
     - sign-off ir, item ``drop/VDD``
   * - static drop at a 100 um strap pitch, VSS (limit 3%)
     - 0.068%
     - 0.068%
     - sign-off ir, item ``drop/VSS``
   * - supply current at full load, typical (1.20 V)
     - 62.2 mA
     - 62.3 mA
     - sign-off ``power_mw`` / 1.20 V
