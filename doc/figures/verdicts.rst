.. Written by flow/release_figures.py from the release run of b52da37.
   Run it again after a release run instead of editing this file.

.. list-table:: Release run of b52da37 (base GDS ``2de9313c``, ECO GDS ``dbd41ed8``, metal GDS ``bb07b853``)
   :header-rows: 1
   :widths: 20 50 30

   * - revision
     - verdict
     - bars
   * - base
     - SIGNOFF PASS, 30 checks passed
     - ``--release``
   * - ECO
     - SIGNOFF PASS, 31 checks passed
     - ``--release``
   * - metal
     - SIGNOFF PASS, 31 checks passed
     - ``--release``
