s/^\(\s*\)fill <= '0;$/\1fill <= fill;/
