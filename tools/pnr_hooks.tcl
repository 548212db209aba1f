# The router's tree builder spends skew on timing wherever a path gains, unless -max_skew bounds it.
proc skew_bound_options {bound} {
  list -max_skew $bound
}

# The router's global_route accepts overflow beyond the adjusted capacity, without an error, wherever
# free tracks remain, and tells it only in GRT-9010. This runs it and returns the overflow in tracks.
proc global_route_overflow {args} {
  with_output_to_variable text { global_route {*}$args }
  puts -nonewline $text
  set overflow 0
  foreach {- tracks} [regexp -all -inline {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks} $text] {
    incr overflow $tracks
  }
  return $overflow
}
