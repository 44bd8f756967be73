run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001-first-synthesis,synthesis,,,,,,362102
002-equivalence-names,equivalence,,,,,,
003-scan-enable-crossing,global placement,-6.92,-52508.20,,,,458174
004-early-signoff-ports,global placement,,,,,,
005-first-placement,placement,1.199,0.000,0.061,0,,462251
006-check-faults,global placement,,,,,,
007-capture-registers,placement,1.887,0.000,0.061,0,,468614
008-first-bench,rtl simulation,,,,,,
009-clock-tree,clock tree,1.09,0.000,0.12,,,492480
010-routing,routed with ECO,1.235,0.000,0.126,13,0,501861
011-layout-check-faults,layout checks,,,,,,
012-signoff,sign-off,1.219,0.000,0.121,13,0,501861
013-clock-insertion-eco,sign-off,1.302,0.000,0.121,13,0,501916
014-channel-congestion,global route,1.14,0.000,0.11,1,,
015-clock-trunk,routed with ECO,1.279,0.000,0.118,1,0,519437
016-scan-trees,routed with ECO,1.279,0.000,0.118,1,0,519437
017-signoff-closure,sign-off,1.359,0.000,0.108,1,0,519437
018-release-1.0,release,1.359,0.000,0.108,1,0,519437
019-flag-irq-patch,patch,,,,,0,519743
020-signoff-flag-irq,sign-off,1.359,0.000,0.108,,0,519743
021-release-1.1,release,1.359,0.000,0.108,,0,519743
022-clock-power,global route,1.31,0.000,0.12,3,,514373
023-signoff-release-1.2,sign-off,1.483,0.000,0.103,1,0,514995
024-release-1.2,release,1.483,0.000,0.103,1,0,514995
025-placement-annealing,global route,1.29,0.000,0.10,0,,512400
026-signoff-annealed,sign-off,1.496,0.000,0.108,0,0,512568
027-release-1.2,release,1.496,0.000,0.108,0,0,512568
028-halt-on-error-spares,metal-only change,1.496,0.000,0.105,,0,512568
029-signoff-release-1.3,sign-off,1.496,0.000,0.105,,0,512568
030-release-1.3,release,1.496,0.000,0.105,,0,512568
031-first-layout-90mhz,sign-off,1.160,0.000,0.106,24,0,519310
032-fifo-gates-and-placement,global route,0.430,0.000,0.110,0,,
033-signoff-release-1.4,sign-off,0.482,0.000,0.117,0,0,508595
034-release-1.4,release,0.482,0.000,0.117,0,0,508595
035-first-compact-layout,global route,0.340,0.000,0.110,169,,
036-compact-floorplan-fixes,global route,0.830,0.000,0.110,22,0,
037-hold-buffers,hold cells,,,,,,
038-duty-cycle,routed timing,0.821,0.000,0.125,,,
039-signoff-release-1.5,sign-off,0.851,0.000,0.104,22,0,512151
040-release-1.5,release,0.851,0.000,0.104,22,0,512151
041-signoff-excerpts,sign-off,0.851,0.000,0.104,22,0,512151
042-compact-diagnosis,diagnosis,,,,,,
043-compact-arrangements,global route,0.990,,0.100,4,,
044-signoff-compact-1.6,sign-off,1.223,0.000,0.093,3,0,495727
045-release-1.6,release,1.223,0.000,0.093,3,0,495727
046-cycles-max-hsc,sign-off,0.432,0.000,0.117,,0,508595
046-cycles-max-compact,sign-off,1.223,0.000,0.093,,0,495727
047-release-1.7-hsc,release,0.432,0.000,0.117,,0,508595
047-release-1.7-compact,release,1.223,0.000,0.093,,0,495727
