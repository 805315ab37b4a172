# Libraries for the clock tree, routing and ECO stages: the slow and fast corners

set kit $::env(KIT)
set platform $::env(PLATFORM_DIR)

# Read the seven-metal technology, the cells and the macros, unless a database holds them
if {[llength [[ord::get_db] getLibs]] == 0} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef $kit/lef/$macro.lef
  }
}

# Time setup at the slow corner and hold at both; the macros have one (typical) view,
# read at both corners and derated in the SDC
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
  }
}

set_thread_count $::env(NUM_THREADS)
