# The idle check's table by part taken out of its log
/^ *power by part, for information /,/^ *total /d
