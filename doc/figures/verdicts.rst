.. Written by flow/release_figures.py from the release run of 56b47b7.
   Run it again after a release run instead of editing this file.

.. list-table:: Release run of 56b47b7 (base GDS ``588e42a0``, ECO GDS ``9d66e8a8``)
   :header-rows: 1
   :widths: 20 50 30

   * - revision
     - verdict
     - bars
   * - base
     - SIGNOFF PASS, 31 checks passed
     - ``--release``
   * - ECO
     - SIGNOFF PASS, 32 checks passed
     - ``--release``
