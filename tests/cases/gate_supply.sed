s/ ( \* VDD! )//
