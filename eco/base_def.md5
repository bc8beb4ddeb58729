72fafac90fffe12d8ceccdf6e0b5ee72  6_final.def
