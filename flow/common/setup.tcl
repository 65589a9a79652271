# ============================================================
# setup.tcl   Technology, libraries and level settings
# ============================================================
# A stage sets corners ({ss} or {ss ff}) before it sources this file.

set level    $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(OUT)

source flow/$level/settings.tcl

set_thread_count $::env(THREADS)

# ------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# ------------------------------------------------------------
# Timing libraries
# ------------------------------------------------------------
set corner_tag {ss SS ff FF tt TT}

if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # Macro views: one file for every corner, or one for each corner by the name *_CORNER.lib
    foreach lib $::env(MACRO_LIBS) {
        set own [string map [list %CORNER% $corner] $lib]
        lappend files $own
    }
    foreach file $files {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}

# ------------------------------------------------------------
# Cells kept out of the netlist
# ------------------------------------------------------------
# The platform's narrow cells crowd M1 pins; DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICGx*DC* SDFL*}
