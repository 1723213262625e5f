s/ A2=net8228 / A2=net8222 /
