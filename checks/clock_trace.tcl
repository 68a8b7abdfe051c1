# the port or clock gate that drives a net through buffers and inverters
proc clock_source {net} {
  if {[dict exists $::clock_sources $net]} {
    return [dict get $::clock_sources $net]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set source [$inst getName]
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      break
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] eq "A" && [$input getNet] ne "NULL"
          && [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  dict set ::clock_sources $net $source
  return $source
}
set ::clock_sources {}

proc clock_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [clock_source [$iterm getNet]]
}
