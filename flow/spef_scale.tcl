# Capacitances of an extracted SPEF times a factor, under a 1 PF unit.
# Every line must be one that the extraction is known to write, since a line
# passed on unread could hold a capacitance that would stay unscaled.
proc scale_spef {nominal spef scale} {
  set source [open $nominal]
  set sink [open $spef w]
  set section header
  set units 0
  set nets 0
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    if {$line eq ""} {
      puts $sink $line
      continue
    }
    switch -glob -- $line {
      "\*NAME_MAP" - "\*PORTS" {
        set section [string range $line 1 end]
      }
      "\*D_NET *" {
        if {![regexp {^(\*D_NET \S+) ([-+.0-9eE]+)$} $line -> head value]} {
          flow_fail "unparsed line $number of $nominal: $line"
        }
        set line "$head [format %.6g [expr {$value * $scale}]]"
        set section net
        incr nets
      }
      "\*CONN" - "\*CAP" - "\*RES" {
        if {$section ni {net conn cap res}} {
          flow_fail "[string range $line 1 end] outside a net at line $number of $nominal"
        }
        set section [string tolower [string range $line 1 end]]
      }
      "\*END" {
        set section between
      }
      default {
        set known 0
        switch -- $section {
          header {
            if {[string match "\*C_UNIT *" $line]} {
              if {$line ne "*C_UNIT 1 PF"} {
                flow_fail "capacitance unit '$line' in $nominal, expected 1 PF"
              }
              incr units
            }
            set known [regexp {^\*[A-Z_]+( .*)?$} $line]
          }
          NAME_MAP {
            set known [regexp {^\*[0-9]+ \S+$} $line]
          }
          PORTS {
            set known [regexp {^\S+ [IOB]$} $line]
          }
          conn {
            set known [regexp {^\*[IP] \S+ [IOB]( \*D \S+)?$} $line]
          }
          cap {
            if {[regexp {^([0-9]+ \S+( \S+)?) ([-+.0-9eE]+)$} $line -> head - value]} {
              set line "$head [format %.6g [expr {$value * $scale}]]"
              set known 1
            }
          }
          res {
            set known [regexp {^[0-9]+ \S+ \S+ [-+.0-9eE]+$} $line]
          }
        }
        if {!$known} {
          flow_fail "unparsed line $number of $nominal ($section): $line"
        }
      }
    }
    puts $sink $line
  }
  close $source
  close $sink
  if {$units != 1} {
    flow_fail "$units capacitance unit lines in $nominal"
  }
  if {$nets == 0 || $section ne "between"} {
    flow_fail "$nominal holds $nets nets and ends in section $section"
  }
  puts "views: $nets nets in $spef, capacitance times $scale"
}
