s|if (p % (2 \* ONE) >= ONE / 2)|if ((p >>> 16) <= 1)|
s|p = 2 \* ONE + p % (2 \* ONE);|p = p + 2 * ONE;|
s|p = 4 \* ONE + p % (2 \* ONE);|if ((p >>> 16) >= 4) p = p - 2 * ONE;|
