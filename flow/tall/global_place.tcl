# after global placement: the spare groups, so that the stitch takes their flip-flops into the chains, then the spare
# buffers, which the stitch would remove as buffers without a load
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]
spare_buffers
