set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# LIBERTY AT SS
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
}
read_liberty $::env(VIEWS_DIR)/fakeregfile_128x64.lib
read_liberty $::env(VIEWS_DIR)/fakeregfile_32x46.lib
