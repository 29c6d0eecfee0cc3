lassign $argv source_path target_path

# The driving cells drop their library, so that the SDC reads with either corner's Liberty.
# Comment lines that stamp the writing tool are left out.
# In scan shift, scan_en leaves timing through a false path instead of a case value of 1. The kit's
# clock gates pass no rising edge in OpenSTA while SE is held at 1, which would leave every gated
# register untimed. The scan flops' arcs carry no condition on SE, so no other path changes.
set source [open $source_path]
set target [open $target_path w]
foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^#\s*(generated-by|libraries):} $line]} {
        continue
    }
    if {[string match set_driving_cell* $line]} {
        regsub {\s-library\s+\S+} $line {} line
    }
    if {[regexp {^set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]\s*$} $line]} {
        set line "set_false_path -from \[get_ports {scan_en}\]"
    }
    puts $target $line
}
close $source
close $target
