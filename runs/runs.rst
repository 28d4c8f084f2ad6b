Runs
====

Each row is one layout run of one level.
Setup is at SS with 5% OCV and 35 ps of uncertainty, hold at FF, in the
functional mode; overflow counts global-route edges, DRC the router's
markers, and area the standard-cell area in um2 without macros.
A record of each run that decided something is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-01
     - iwa_slice
     - placement
     - -23.8
     - -23.8
     - +6.4
     - 0
     - not routed
     - 2,502 at synthesis
     - ``place-01.rst``
   * - place-01
     - iwa_commit
     - placement
     - +8.9
     - 0
     - +0.8
     - 74
     - not routed
     - 6,034 at synthesis
     - ``place-01.rst``
   * - place-01
     - iwa
     - placement
     - -139.0
     - -2,141
     - +5.3
     - 138
     - not routed
     - 1,851 at synthesis
     - ``place-01.rst``
   * - route-01
     - iwa_slice
     - GDS
     - +57.6
     - 0
     - +8.8
     - 0
     - 0
     - 5,875 with macros
     - ``route-01.rst``
   * - route-01
     - iwa_commit
     - GDS
     - +28.6
     - 0
     - +4.6
     - 0
     - 0
     - 12,073 with macros
     - ``route-01.rst``
   * - route-01
     - iwa
     - GDS
     - -46.3
     - -88.2
     - +6.5
     - 82
     - 0
     - partitions counted as macros
     - ``route-01.rst``
   * - route-02
     - iwa
     - GDS
     - -1.1
     - -1.1
     - +5.9 at sign-off
     - 86
     - 0
     - partitions counted as macros
     - ``route-02.rst``
   * - place-02
     - iwa_slice
     - placement
     - +13.8
     - 0
     - not judged
     - see route-01
     - not routed
     - see route-01
     - ``place-02.rst``
   * - place-02
     - iwa_commit
     - placement
     - -9.0
     - -15.7
     - not judged
     - see route-01
     - not routed
     - see route-01
     - ``place-02.rst``
   * - place-02
     - iwa
     - placement
     - +59.2
     - 0
     - not judged
     - see route-02
     - not routed
     - see route-02
     - ``place-02.rst``
   * - route-03
     - iwa_slice
     - GDS
     - +69.0
     - 0
     - +8.3
     - 0
     - 0
     - 3,004
     - ``route-03.rst``
   * - route-03
     - iwa_commit
     - GDS
     - +18.1
     - 0
     - +5.6
     - 0
     - 0
     - see route-04
     - ``route-03.rst``
   * - route-04
     - iwa_slice
     - GDS
     - +73.4
     - 0
     - +11.1
     - 0
     - 0
     - 3,004 at sign-off
     - ``route-04.rst``
   * - route-04
     - iwa_commit
     - GDS
     - +31.5
     - 0
     - +6.0
     - 0
     - 0
     - see route-06
     - ``route-04.rst``
   * - route-05a
     - iwa
     - GDS
     - -126.5
     - -257.0
     - +5.9
     - 106
     - 0
     - partitions counted as macros
     - ``route-05.rst``
   * - route-05b
     - iwa
     - global route
     - not reached
     - not reached
     - not reached
     - 619
     - not routed
     - not reached
     - ``route-05.rst``
   * - route-05c
     - iwa
     - GDS
     - +3.1
     - 0
     - +7.0
     - 106
     - 0
     - partitions counted as macros
     - ``route-05.rst``
   * - route-05d
     - iwa
     - GDS
     - +34.6
     - 0
     - +6.2
     - 223
     - 0
     - partitions counted as macros
     - ``route-05.rst``
   * - route-05e
     - iwa
     - GDS
     - -24.5
     - -24.5
     - +7.4
     - 111
     - 0
     - partitions counted as macros
     - ``route-05.rst``
   * - route-05f
     - iwa
     - GDS
     - +39.1
     - 0
     - +6.7
     - 105
     - 0
     - partitions counted as macros
     - ``route-05.rst``
   * - route-06
     - iwa_slice
     - GDS, SIGNOFF PASS
     - +67.5 at sign-off
     - 0
     - +10.4 at sign-off
     - 0
     - 0
     - 3,004
     - ``route-06.rst``
   * - route-06
     - iwa_commit
     - GDS, SIGNOFF PASS
     - +53.9 at sign-off
     - 0
     - +0.9 at sign-off
     - 6
     - 0
     - 8,234
     - ``route-06.rst``
   * - route-06
     - iwa
     - GDS
     - +53.9 at sign-off
     - 0
     - +6.8 at sign-off
     - 66
     - 0
     - partitions counted as macros
     - ``route-06.rst``

   * - route-07
     - iwa_commit
     - GDS, SIGNOFF PASS
     - +42.4 at sign-off
     - 0
     - +3.8 at sign-off
     - 6
     - 0
     - 8,114
     - ``route-07.rst``
   * - route-07
     - iwa
     - GDS, SIGNOFF PASS
     - +33.9 at sign-off
     - 0
     - +6.3 at sign-off
     - 60
     - 0
     - partitions counted as macros
     - ``route-07.rst``
   * - eco-01
     - iwa_slice-eco
     - GDS, SIGNOFF PASS (first build: FAIL on mutants, parasitics, power, ir)
     - +64.9 at sign-off
     - 0
     - +10.4 at sign-off
     - not rerouted globally
     - 0
     - 3,005
     - ``eco-01.rst``
   * - eco-01
     - iwa-eco
     - GDS, partial sign-off, clocks fail (slew)
     - +8.6 at sign-off
     - 0
     - +6.7 at sign-off
     - not rerouted globally
     - 0
     - partitions counted as macros
     - ``eco-01.rst``
   * - route-08, first build
     - iwa
     - GDS, partial sign-off, slack fails (-6.6 ps, ``scan_in[9]``)
     - +12.8 in the flow
     - 0
     - +6.8 in the flow
     - 0 (first pass 0)
     - 0
     - partitions counted as macros
     - ``route-08.rst``
   * - route-08, head flops
     - iwa
     - GDS, partial sign-off, equiv and rtl fail (partition scan inputs)
     - +57.5 in the flow
     - 0
     - +7.2 in the flow
     - 0 (first pass 0)
     - 0
     - partitions counted as macros
     - ``route-08.rst``
   * - route-08, attempt 2
     - iwa
     - GDS, power and IR only (IR 1.86%)
     - +31.8 in the flow
     - 0
     - +7.6 in the flow
     - 4 (first pass 2)
     - 0
     - partitions counted as macros
     - ``route-08.rst``
   * - signoff-01
     - iwa_slice
     - GDS, SIGNOFF PASS, plain and release
     - +67.5 at sign-off
     - 0
     - +10.4 at sign-off
     - 0
     - 0
     - 3,000
     - ``signoff-01.rst``
   * - signoff-01
     - iwa_commit
     - GDS, SIGNOFF PASS, plain and release
     - +42.4 at sign-off
     - 0
     - +3.8 at sign-off
     - 0
     - 0
     - 8,114
     - ``signoff-01.rst``
   * - signoff-01 (route-08, attempt 3)
     - iwa
     - GDS, SIGNOFF PASS, plain and release
     - +44.1 at sign-off
     - 0
     - +8.6 at sign-off
     - 1 (first pass 1)
     - 0
     - partitions counted as macros
     - ``signoff-01.rst``, ``route-08.rst``
   * - signoff-01 (eco-02)
     - iwa_slice-eco
     - GDS, SIGNOFF PASS, plain and release
     - +67.5 at sign-off
     - 0
     - +10.4 at sign-off
     - not routed globally again
     - 0
     - 3,005
     - ``signoff-01.rst``, ``eco-02.rst``
   * - signoff-01 (eco-02)
     - iwa-eco
     - GDS, SIGNOFF PASS, plain and release
     - +45.1 at sign-off
     - 0
     - +7.7 at sign-off
     - not routed globally again
     - 0
     - partitions counted as macros
     - ``signoff-01.rst``, ``eco-02.rst``
   * - spare-01
     - iwa_slice
     - GDS, sign-off plain, failed on the record only
     - +81.0 in the flow, +90.1 at sign-off
     - 0
     - +10.9 in the flow
     - 0
     - 0
     - not read
     - ``spare-01.rst``
   * - spare-01
     - iwa_commit
     - GDS, sign-off plain, failed on the record only
     - +30.5 in the flow, +66.9 at sign-off
     - 0
     - +0.1 in the flow, +3.1 at sign-off
     - 0
     - 0
     - not read
     - ``spare-01.rst``
   * - spare-01
     - iwa
     - GDS, not signed off
     - +5.3 in the flow
     - 0
     - +8.2 in the flow
     - 2
     - 0
     - partitions counted as macros
     - ``spare-01.rst``
   * - spare-01 (metal stage)
     - iwa-metal
     - GDS, sign-off plain stopped in drc, 26 checks passed
     - +0.5 at sign-off
     - 0
     - +7.3 at sign-off
     - not routed globally again
     - 0
     - partitions counted as macros
     - ``spare-01.rst``
   * - signoff-02
     - iwa_slice
     - GDS, SIGNOFF PASS, plain; release by hand
     - +78.4 at sign-off
     - 0
     - +11.1 at sign-off
     - 0
     - 0
     - 3,052
     - ``signoff-02.rst``
   * - signoff-02
     - iwa_commit
     - GDS, SIGNOFF PASS, plain
     - +54.5 at sign-off
     - 0
     - +6.0 at sign-off
     - 0
     - 0
     - 8,150
     - ``signoff-02.rst``
   * - signoff-02
     - iwa
     - GDS, plain run stopped unfinished
     - +63.6 at sign-off
     - 0
     - +4.8 at sign-off
     - 2
     - 0
     - partitions counted as macros
     - ``signoff-02.rst``
   * - signoff-02
     - iwa_slice-eco
     - GDS, SIGNOFF PASS, plain
     - +78.1 at sign-off
     - 0
     - +11.1 at sign-off
     - not routed globally again
     - 0
     - 3,057
     - ``signoff-02.rst``
   * - signoff-02
     - iwa-eco
     - GDS, not signed off
     - not read
     - not read
     - not read
     - not routed globally again
     - 0
     - partitions counted as macros
     - ``signoff-02.rst``
   * - signoff-02
     - iwa-metal
     - GDS, plain run stopped unfinished, frozen passed
     - +63.5 at sign-off
     - 0
     - +5.4 at sign-off
     - not routed globally again
     - 0
     - partitions counted as macros
     - ``signoff-02.rst``
   * - signoff-03
     - iwa_slice
     - GDS, SIGNOFF PASS, release
     - +78.4 at sign-off
     - 0
     - +11.1 at sign-off
     - 0
     - 0
     - 3,052
     - ``signoff-03.rst``
   * - signoff-03
     - iwa_commit
     - GDS, SIGNOFF PASS, release
     - +54.5 at sign-off
     - 0
     - +6.0 at sign-off
     - 0
     - 0
     - 8,150
     - ``signoff-03.rst``
   * - signoff-03
     - iwa
     - GDS, SIGNOFF PASS, release
     - +63.6 at sign-off
     - 0
     - +4.8 at sign-off
     - 2
     - 0
     - partitions counted as macros
     - ``signoff-03.rst``
   * - signoff-03
     - iwa_slice-eco
     - GDS, SIGNOFF PASS, release
     - +78.1 at sign-off
     - 0
     - +11.1 at sign-off
     - not routed globally again
     - 0
     - 3,057
     - ``signoff-03.rst``
   * - signoff-03
     - iwa-eco
     - GDS, SIGNOFF PASS, release
     - +63.6 at sign-off
     - 0
     - +5.1 at sign-off
     - not routed globally again
     - 0
     - partitions counted as macros
     - ``signoff-03.rst``
   * - signoff-03
     - iwa-metal
     - GDS, SIGNOFF PASS, release, frozen passed
     - +63.5 at sign-off
     - 0
     - +5.4 at sign-off
     - not routed globally again
     - 0
     - partitions counted as macros
     - ``signoff-03.rst``
   * - signoff-04
     - iwa_slice
     - GDS, SIGNOFF PASS, release, one make signoff
     - +78.4 at sign-off
     - 0
     - +11.1 at sign-off
     - 0
     - 0
     - 3,052
     - ``signoff-04.rst``
   * - signoff-04
     - iwa_commit
     - GDS, SIGNOFF PASS, release, one make signoff
     - +54.5 at sign-off
     - 0
     - +6.0 at sign-off
     - 0
     - 0
     - 8,150
     - ``signoff-04.rst``
   * - signoff-04
     - iwa
     - GDS, SIGNOFF PASS, release, one make signoff
     - +63.6 at sign-off
     - 0
     - +4.8 at sign-off
     - 2
     - 0
     - partitions counted as macros
     - ``signoff-04.rst``
   * - signoff-04
     - iwa_slice-eco
     - GDS, SIGNOFF PASS, release, one make signoff
     - +78.1 at sign-off
     - 0
     - +11.1 at sign-off
     - not routed globally again
     - 0
     - 3,057
     - ``signoff-04.rst``
   * - signoff-04
     - iwa-eco
     - GDS, SIGNOFF PASS, release, one make signoff
     - +63.6 at sign-off
     - 0
     - +5.1 at sign-off
     - not routed globally again
     - 0
     - partitions counted as macros
     - ``signoff-04.rst``
   * - signoff-04
     - iwa-metal
     - GDS, SIGNOFF PASS, release, one make signoff
     - +63.5 at sign-off
     - 0
     - +5.4 at sign-off
     - not routed globally again
     - 0
     - partitions counted as macros
     - ``signoff-04.rst``
   * - route-09, old reserve
     - iwa
     - GDS
     - +28.7 in the flow
     - 0
     - +6.6 in the flow
     - 0 (last pass line 2)
     - 0
     - partitions counted as macros
     - ``route-09.rst``
   * - route-09, reserve of the comment
     - iwa
     - GDS
     - +48.8 at sign-off (``--only slack``)
     - 0
     - +7.7 at sign-off
     - 0 (last pass line 5)
     - 0
     - partitions counted as macros
     - ``route-09.rst``
   * - signoff-05
     - iwa
     - GDS, SIGNOFF PASS, release, one make signoff
     - +48.8 at sign-off
     - 0
     - +7.7 at sign-off
     - 0 (last pass line 5)
     - 0
     - partitions counted as macros
     - ``signoff-05.rst``
   * - signoff-05
     - iwa-eco
     - GDS, SIGNOFF FAIL (frozen), release
     - +47.7 at sign-off
     - 0
     - +7.9 at sign-off
     - not routed globally again
     - 0
     - partitions counted as macros
     - ``signoff-05.rst``
   * - signoff-05
     - iwa-metal
     - GDS, SIGNOFF PASS, release, one make signoff
     - +47.1 at sign-off
     - 0
     - +7.9 at sign-off
     - not routed globally again
     - 0
     - partitions counted as macros
     - ``signoff-05.rst``
   * - signoff-06
     - iwa_slice
     - GDS, SIGNOFF PASS, release, one make signoff
     - +78.4 at sign-off
     - 0
     - +11.1 at sign-off
     - 0
     - 0
     - 3,052
     - ``signoff-06.rst``
   * - signoff-06
     - iwa_commit
     - GDS, SIGNOFF PASS, release, one make signoff
     - +54.5 at sign-off
     - 0
     - +6.0 at sign-off
     - 0
     - 0
     - 8,150
     - ``signoff-06.rst``
   * - signoff-06
     - iwa
     - GDS, SIGNOFF PASS, release, one make signoff
     - +48.8 at sign-off
     - 0
     - +7.7 at sign-off
     - 0 (last pass line 5)
     - 0
     - partitions counted as macros
     - ``signoff-06.rst``
   * - signoff-06
     - iwa_slice-eco
     - GDS, SIGNOFF PASS, release, one make signoff
     - +78.1 at sign-off
     - 0
     - +11.1 at sign-off
     - not routed globally again
     - 0
     - 3,057
     - ``signoff-06.rst``
   * - signoff-06
     - iwa-eco
     - GDS, SIGNOFF PASS, release, one make signoff
     - +47.7 at sign-off
     - 0
     - +7.9 at sign-off
     - not routed globally again
     - 0
     - partitions counted as macros
     - ``signoff-06.rst``
   * - signoff-06
     - iwa-metal
     - GDS, SIGNOFF PASS, release, one make signoff
     - +47.1 at sign-off
     - 0
     - +7.9 at sign-off
     - not routed globally again
     - 0
     - partitions counted as macros
     - ``signoff-06.rst``
