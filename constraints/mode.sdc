# mode and periods
# Sign-off names the mode in SIGNOFF_MODE, the flow in SDC_MODE. scan_en is held
# at 0 in func and left free in shift, so that shift times it to every
# scan-enable pin. The build mode is func with scan_en left free, so that
# placement and hold repair also see the paths that only shift uses.
set mode func
foreach name {SIGNOFF_MODE SDC_MODE} {
  if {[info exists ::env($name)]} {
    set mode $::env($name)
    break
  }
}

switch $mode {
  func {
    set clk_period 909
    set cfg_clk_period 5000
    set scan_en_value 0
  }
  shift {
    set clk_period 10000
    set cfg_clk_period 10000
    set scan_en_value free
  }
  build {
    set clk_period 909
    set cfg_clk_period 5000
    set scan_en_value free
  }
  default {
    error "constraints: unknown mode $mode, expected func, shift or build"
  }
}

# Abstract views are written without port drivers, because the timing model
# would add the clock port's driver to every arc.
set port_drivers 1
if {[info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS)} {
  set port_drivers 0
}
