# fill every empty site, decoupling capacitance first, in each flavour, since a gap takes the
# implant of the cells beside it
set fill_cells {}
foreach flavour {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
