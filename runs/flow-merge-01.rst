flow-merge-01: shared flow procedures, layout unchanged
=======================================================

The passages that the partition's and the top's stage scripts repeated are now
procedures in ``flow/common.tcl``, which the four loaders (``load.tcl``,
``top_load.tcl``, ``backend.tcl``, ``top_backend.tcl``) source:

- loading: the stage settings, the cell LEFs, one corner's cell Liberty views
  (the front end's ``glob`` became the back end's explicit versions, the same
  four files in the same order at SS), the previous stage of the front end
  (with the top's partition LEF before the netlist), the back end's previous
  stage with the M5 clock wire values and the constraints, ``set_dont_use``,
  ``read_constraints``, ``report_corners``, ``save_stage`` and the final views;
- scan: the flop swap (``swap_scan_flops``), the serpentine order, chain ends
  off synchronizers, the ``scan_out`` buffer and the scan enable tree count;
- route and finish: repair on the global routes (hold margin as an argument),
  the antenna check, the detailed route with its reports, the tree reports,
  row fill, the route check after fill, extraction and the final reports.

Each stage stamp in ``tools/tools.mk`` that runs a script sourcing a loader
lists ``flow/common.tcl``.

Left as they are: the global route calls and the top's congestion markers
(the partition keeps its report file and markers, and removing them could
change its route), the tie removal and the chain file of the stitch stages
(different rules and formats), the order of extraction and writing the final
views (the partition wrote after extraction, the top before, since
extraction drops the router's patches; the same for ``9_route``), and the
``abstract.tcl``, ``cts.tcl``, ``top_cts.tcl``, ``place``, ``grid`` and
``floorplan`` scripts, which were changing for the grid work at the same
time. ``abstract.tcl`` and ``cts.tcl`` keep their own copies of the library
reading and tree reports. The partition now writes ``9_route`` and its
final views before extraction, as the top does, in a change of its own
after this comparison, so its layout from then on differs from the table
below by the router's patches.

Proof
-----

Baseline: commit ``cf4525f22c301ad22802a1027de399df00328c41`` in the worktree
``wt-base``, build folder ``/var/cache/adrift-demap/merge-base``. Merged: the
same commit with the edits in ``wt-merge``, build folder
``/var/cache/adrift-demap/merge-new``, built again from an empty folder after
the last edit to the scripts. Both from synthesis, one build at a time::

  make BUILD=build THREADS=4 CPUS=4-7 antenna-finish antenna-abstract demap-finish
  make BUILD=build THREADS=4 CPUS=4-7 antenna-groute demap-groute

A build took about 4.5 min. Every stage DEF, ``final.def`` and ``final.v`` of
both levels is byte-identical, so no header line had to be left out (the
DEFs carry no date):

=======  ===============  ================================================================  =========  =========
Level    File             sha256 (baseline and merged alike)                                Bytes      Result
=======  ===============  ================================================================  =========  =========
antenna  1_floorplan.def  822d0e7815961356619d4ecbc86c2bd3c12d8909840f125e0d40e6031f7fda34  5626365    identical
antenna  2_macros.def     b0b039b1a8edae09f72c7d20d5dbb39936d710fde0446d75c1f11252ff5c4a6f  5626704    identical
antenna  3_pins.def       ab4cdd28de9e563c0f591443c110c130080c4a4f65e23719cd426b1138392451  5662843    identical
antenna  4_scan.def       e3587cd6eb3fbc80a008cb5dcbed4334da0490f49fe37edcaa57766fd393a710  6391869    identical
antenna  5_grid.def       5532066c33cfcae14d363e30169db2998da93dcec9870fe9dfc40a05d05c0e72  12363194   identical
antenna  6_place.def      a347a0834a5a179de4b036b1b3b50bd8cbc966b20743c084b62e551e41fa1417  13657894   identical
antenna  7_groute.def     adea220984d6d555994d73b7259a34f12b45af5dac2cb284ec072e919a4a1a79  13657956   identical
antenna  7_stitch.def     33941e6db0406ac9f54f05c6098634f312cde1135c2705398af4f3b4fab171c3  13666429   identical
antenna  8_cts.def        25a4f36b325eea71f92fa763b34e9e12216b10fb1f6dd7d7b016a402b63b734f  13818466   identical
antenna  9_route.def      efb50444b6b58f9a1530695da309496403131510f070363bba5abe192fb7f6a9  44827357   identical
antenna  10_finish.def    986f4493c898513474132532a51b9e3ae55cbdce9e1493db36a7b5c706a74138  52896150   identical
antenna  final.def        986f4493c898513474132532a51b9e3ae55cbdce9e1493db36a7b5c706a74138  52896150   identical
antenna  final.v          d4bac20db30bec47a6767cf39c9f98c57288492c8a579b227e0d55d888c9859e  8655773    identical
demap    1_floorplan.def  430f7dccfbb987dfe522bc8d2adf1877426953a8f6836942a9e37a5f91f92be5  9970416    identical
demap    2_macros.def     ed658cf635fa85988cdd68b8e098f5fd965c56af89dd3e640b4afe033099ff75  9970638    identical
demap    3_pins.def       bbc894644ebfad3fe786d218b5d40ea97d98f3723d6c9cbfed1effb3cf7b24fa  10017007   identical
demap    4_scan.def       9e04253e2967b151bd58b488f18b32e704b8c100eece30a5f6dc092f7249925f  11015255   identical
demap    5_grid.def       70513075f805eb5d932029110ebaa84e936e98876bd16629f2eab8fe2c95eb33  19442811   identical
demap    6_place.def      e72e6aa284bcfef13efc67db74fefef159eb62ae432cfd9ab0efd6ed705b99e9  22132562   identical
demap    7_groute.def     8a27331ce78e30aa54db169643eddc97f3c354506126942ea5fc156823cf21ec  22132618   identical
demap    7_stitch.def     5b3b06499c9752fa5a4704cb3a3cbf7d6214cd72ff21af5925ce81bceabda5d4  22113831   identical
demap    8_cts.def        6b9f36243d0911f87e86542ae5a0fea26f925dfec9ba3020524048fbb88b6aef  22384529   identical
demap    9_route.def      526898c9422bd1deb787a5bbceeca8df3cf224912692df591760eb55a5ef96a6  82959810   identical
demap    10_finish.def    bc345b5ebe3e896e339dce95027a33160e46d831277b5fd239b27581d4be90f1  155251855  identical
demap    final.def        bc345b5ebe3e896e339dce95027a33160e46d831277b5fd239b27581d4be90f1  155251855  identical
demap    final.v          b1b6ca9f9d3b772903e18d96071443f75cca370c65452866bc4f79776ac1bdaf  43508710   identical
=======  ===============  ================================================================  =========  =========

Also identical: ``synth.v``, ``scan_chains.txt`` of both levels, the
partition's ``antenna.lef`` and its three Liberty views, ``route_drc.rpt``,
``route_congestion.rpt`` and every ``*_paths.txt`` and ``*_hold.txt``. The
``final.gds`` files differ only in the dates of their BGNLIB and BGNSTR
records (243 and 283 records), every other record is the same.

The logs differ only in run times, folder names and one new line: the
partition's ``10_finish`` now prints ``5 detailed route violations after
fill``, as the top's did, where it threw the count away before. These are the
five M4 spacing markers at the SRAM edges (x = 45.1, 87.1 and 129.2 um) that
``9_route`` already lists as ``5 markers in route_drc.rpt``.

Merge with the top's hold margin
--------------------------------

While this ran, ``flow/top_route.tcl`` in the main tree gained uncommitted
hold repair with ``TOP_HOLD_MARGIN`` and two reports around it.
``repair_global_routes`` takes the margin and an option for those reports.
Stages ``9_route`` and ``10_finish`` of the top were run from the same
``8_cts.odb`` with ``TOP_HOLD_MARGIN=20``, once with that ``top_route.tcl``
on the baseline scripts and once with the merged scripts: ``9_route.def``
(``2a1b7d0d51cfa1e1``), ``final.def`` (``8a087a6f9c6380d7``) and ``final.v``
(``9fbf9bb3ea13eadb``) are identical. The partition's ``9_route`` and
``10_finish`` run again with the final scripts gave the checksums of the
table. These runs used ``8_cts.odb`` of the baseline, without the main
tree's ``top_cts.tcl`` change, so their figures are no result of the design.
