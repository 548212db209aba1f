# Setup is repaired and judged at SS, hold at FF. The SRAMs have one view, which serves both corners.
set corners {ss SS ff FF}

proc corner_liberty {tag} {
  lmap liberty $::liberty_files { string map [list _SS_ _${tag}_] $liberty }
}

proc read_corner_views {} {
  define_corners {*}[dict keys $::corners]
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  dict for {corner tag} $::corners {
    foreach liberty [corner_liberty $tag] { read_liberty -corner $corner $liberty }
  }
}
