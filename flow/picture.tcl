# ============================================================================
# picture.tcl : layout picture of the finished block
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]

read_db [need_file [stage_path final]]
save_picture [file join [setting PNR_DIR] reports final.png]
