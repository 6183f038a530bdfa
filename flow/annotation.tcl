# Parasitic annotation checks of a routed database

# Find the nets that the extraction annotates only in part
# A routed net whose wire starts a path at a point that no earlier path reaches extracts as two or
# more separate trees, although its shapes connect: sign-off's parasitics check then reads the net
# as partly annotated. The timer's own report names their drivers.
proc partly_annotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets {}
  set in_partial 0
  foreach line [split $text "\n"] {
    if {[regexp {partially unannotated drivers} $line]} {
      set in_partial 1
    } elseif {[regexp {^Found } $line]} {
      set in_partial 0
    } elseif {$in_partial && [regexp {^ (\S+)$} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin ne ""} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $nets]
}
