# ============================================================================
# layout_picture.tcl
# Small floorplan picture of a layout from its DEF
# ============================================================================

# Run from the project's root:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
# with LAYOUT_DEF, LAYOUT_PNG and LEF_FILES in the environment.

foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 800}]

# ----------------------------------------------------------------------------
# What is drawn
# ----------------------------------------------------------------------------
# Routing and the supply nets are hidden, so the picture shows the macros,
# the placed cells, the band between the macro rows and the pins. Hiding the
# signal nets themselves would hide their pins too. Fillers are hidden, or
# the free space reads as placed.
set options {}
foreach option [list {Nets/Power false} \
                     {Nets/Ground false} \
                     {{Shape Types/Routing/Segments} false} \
                     {{Shape Types/Routing/Vias} false} \
                     {{Shape Types/Pins} true} \
                     {{Instances/Physical/Fill cell} false} \
                     {Misc/Instances/Names false}] {
  lappend options -display_option $option
}

# Cells are below one pixel at this size and are drawn only in detailed view.
lappend options -display_option {{Misc/Detailed view} true}

save_image -width $width {*}$options $::env(LAYOUT_PNG)
