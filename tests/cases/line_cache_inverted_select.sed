s/assign bank_address\[b\] = d2_address_use\[b\] ?/assign bank_address[b] = !d2_address_use[b] ?/
