.. Written by flow/release_figures.py from the release run of b52da37.
   Run it again after a release run instead of editing this file.

.. list-table:: Release run of b52da37 (base GDS ``2de9313c``, ECO GDS ``dbd41ed8``, metal GDS ``bb07b853``)
   :header-rows: 1

   * - figure
     - base
     - ECO
     - metal
     - source
   * - stripe pitch of each net, stripe width
     - 50.4 um, 2.2 um
     - 50.4 um, 2.2 um
     - 50.4 um, 2.2 um
     - abstract, ``PIN VDD`` and ``PIN VSS``
   * - static drop at a 100 um strap pitch, VDD (limit 3%)
     - 0.073%
     - 0.073%
     - 0.073%
     - sign-off ir, item ``drop/VDD``
   * - static drop at a 100 um strap pitch, VSS (limit 3%)
     - 0.069%
     - 0.069%
     - 0.069%
     - sign-off ir, item ``drop/VSS``
   * - supply current at full load, typical (1.20 V)
     - 61.5 mA
     - 61.6 mA
     - 61.6 mA
     - sign-off ``power_mw`` / 1.20 V
