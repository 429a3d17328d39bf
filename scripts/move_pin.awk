/^PINS/ { in_pins = 1 }
/^END PINS/ { in_pins = 0 }
in_pins && $1 == "-" { current = $2 }
in_pins && current == pin && /PLACED|FIXED/ {
    sub(/\( *-?[0-9]+ +-?[0-9]+ *\) *[NSEW]+/, "( 500000 500 ) N")
}
{ print }
