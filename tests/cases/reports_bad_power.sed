# The idle window's cell power line taken out of the idle check's log
/^ *cell power  *idle /d
