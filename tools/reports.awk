# =============================================================================
# reports.awk : simulator error reports, one a line
# =============================================================================

# poppy prints an error or fatal report's message on one line and its time
# and scope on the next. Each report becomes
#   report KIND TIME_PS SCOPE MESSAGE
# with -1 and "-" where the second line is missing.

function flush(time, scope) {
  if (pending != "")
    print "report", kind, time, scope, pending
  pending = ""
}

/^(ERROR|FATAL): / {
  flush("-1", "-")
  kind    = substr($0, 1, index($0, ":") - 1)
  pending = substr($0, length(kind) + 3)
  next
}

pending != "" {
  time  = "-1"
  scope = "-"
  if (match($0, /Time: [0-9]+/))
    time = substr($0, RSTART + 6, RLENGTH - 6)
  if (match($0, /Scope: [^ \t]+/))
    scope = substr($0, RSTART + 7, RLENGTH - 7)
  flush(time, scope)
}

END {
  flush("-1", "-")
}
