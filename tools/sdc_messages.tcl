# the warnings of reading an SDC that tell of a name that matches nothing
proc count_unmatched {messages} {
  regexp -all -line {not found|does nothing|keeps nothing} $messages
}
