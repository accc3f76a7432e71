4a011a60700c4b775b1482062a41b074f6ebca3f5cc53971426b6e73662ef004  6_final.def
