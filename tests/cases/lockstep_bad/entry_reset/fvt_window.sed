s/^\(\s*\.en\s*\)(entry_live\[i\] | ~rst_n),$/\1(entry_live[i]),/
