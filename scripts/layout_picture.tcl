# ============================================================================
# layout_picture.tcl
# Small PNG of a layout from its DEF
# ============================================================================

# Run from the project's root:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
# with LAYOUT_DEF, LAYOUT_PNG and LEF_FILES in the environment.

foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 800}]
# The supply straps cover the whole block, so they are left out.
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_PNG)
