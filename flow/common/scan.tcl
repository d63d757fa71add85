# Scan flip-flop procedures

# Name the scan twin of a flip-flop master, or nothing
# Every edge flip-flop of sky130_fd_sc_hd has a twin of the same name with an s in front (dfrtp_1 and sdfrtp_1).
proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> library cell]} {
    return ""
  }
  if {[[ord::get_db] findMaster ${library}s$cell] eq "NULL"} {
    return ""
  }
  return ${library}s$cell
}

# Tell whether an instance is a scan flip-flop
proc is_scan_flop {inst} {
  expr {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]] && [$inst findITerm SCD] ne "NULL"}
}

# Give a master's area in database units
proc master_area {master} {
  expr {wide([$master getWidth]) * [$master getHeight]}
}
