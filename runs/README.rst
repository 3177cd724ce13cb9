.. ============================================================================
.. README.rst  Table of layout runs
.. ============================================================================

=============
Layout Runs
=============

Each run below was made from the commit named in its record, with the
flow's pinned thread counts. Slack is at SS for setup and at FF for hold,
with 5% OCV and the specification's uncertainties. Area is the placed
standard-cell area, taps included, fill and decap excluded.

=====  ==========================  ==============  =========  =========  ==========  ========  =====  ===========  ======================
Run    Design                      Stage reached   WNS (ps)   TNS (ps)   Hold (ps)   Overflow  DRC    Area (um2)   Record
=====  ==========================  ==============  =========  =========  ==========  ========  =====  ===========  ======================
001a   2 lanes                     placed          -21.6      --         --          --        --     --           ``001_lane_count.rst``
001b   3 lanes                     placed          -45.5      --         --          --        --     --           ``001_lane_count.rst``
001c   3 lanes, lane loop fixed    placed          +3.4       0          --          --        --     --           ``001_lane_count.rst``
=====  ==========================  ==============  =========  =========  ==========  ========  =====  ===========  ======================
