.. Written by flow/release_figures.py from the release run of b52da37.
   Run it again after a release run instead of editing this file.

.. list-table:: Release run of b52da37 (base GDS ``2de9313c``, ECO GDS ``dbd41ed8``, metal GDS ``bb07b853``)
   :header-rows: 1

   * - figure
     - base
     - ECO
     - metal
     - source
   * - whole block at full load, typical
     - 73.82 mW
     - 73.86 mW
     - 73.86 mW
     - sign-off ``power_mw``
   * - SRAMs at full load, typical
     - 6.33 mW
     - 6.33 mW
     - 6.33 mW
     - sign-off ``macro_power_mw``
   * - standard cells at full load, typical
     - 67.715 mW
     - 67.715 mW
     - 67.713 mW
     - ``make idle-power``, ``load_mw``
   * - standard cells in idle, typical
     - 6.719 mW
     - 6.719 mW
     - 6.719 mW
     - ``make idle-power``, ``idle_mw``
   * - idle against full load (limit 15%)
     - 9.92%
     - 9.92%
     - 9.92%
     - ``make idle-power``, ``ratio_pct``
