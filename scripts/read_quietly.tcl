# -----------------------------------------------------------------------------
# read_quietly.tcl : tool reads that stop on any warning
# -----------------------------------------------------------------------------

# Every tool line of a read is kept, so that a warning stops the session instead of thinning the timing.
proc read_quietly {what command} {
    utl::teeStringBegin
    set code [catch {uplevel 1 $command} message]
    set text [utl::teeStringEnd]
    if {$code} {
        error "$what: $message"
    }
    if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
        error "$what: $line"
    }
}
