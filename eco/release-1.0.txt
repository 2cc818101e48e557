# release 1.0 (commit 69f4dcb, run 014): each GDS that sign-off judged, with the SHA-256 that the release's
# manifest gives and the write time that the GDS writer stamped into it
cwd_partition  build/cwd_partition/layout/final.gds  025ee715ac271ec33c1010c491ce8ece60ae9b343c7e884453d0d4773acb4fd8  2026-12-26T03:43:12
cwd_top        build/cwd_top/layout/final.gds        fed2bf8c001cd478d312ef60e048972cb36f132e13cdd0a0f61346e5579a64e6  2026-12-26T03:45:42
