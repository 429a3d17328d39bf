$1 == "-" && $2 == cell && ($5 == "FIXED" || $5 == "PLACED") {
    $7 = $7 + dx
    moved = 1
}
{ print }
END { if (!moved) exit 1 }
